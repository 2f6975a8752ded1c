# ==========================================================================
# eco_after.tcl
# Timing of the routed ECO
# ==========================================================================

set eco_db $::env(RESULTS_DIR)/6_1_fill.odb
source [file join [file dirname [info script]] eco_timing.tcl]
set eco_spef $::env(RESULTS_DIR)/6_eco_after.spef
eco_extract $eco_spef
eco_timing $eco_spef
eco_report after
