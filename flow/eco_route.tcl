# ==========================================================================
# eco_route.tcl
# Routing of the nets that the timing ECO changed
# ==========================================================================

set eco_db $::env(RESULTS_DIR)/6_eco_placed.odb
source [file join [file dirname [info script]] eco_timing.tcl]

# --------------------------------------------------------------------------
# Routing of the touched nets, fill
# --------------------------------------------------------------------------

detailed_route -output_drc $eco_reports/6_eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] global_connect.tcl]
check_placement -verbose

eco_timing $eco_spef
eco_report after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
