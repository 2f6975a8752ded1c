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
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $eco_reports/6_eco_after_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $eco_reports/6_eco_after_hold.rpt

write_db $::env(RESULTS_DIR)/6_1_fill.odb
