# ==========================================================================
# revision_route.tcl
# Routing of the nets that the I/O revision touched
# ==========================================================================

# A session of its own, so that the parasitics of the edit session are not
# held beside the router's. The router keeps the base's wires and routes
# the nets whose wires revision.tcl destroyed, along their new guides.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_revision.odb

detailed_route -output_drc $::env(REPORTS_DIR)/6_revision_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

source [file join [file dirname [info script]] .. flow global_connect.tcl]
check_placement -verbose

# The flow's final report and GDS steps read 6_1_fill
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_revision.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
