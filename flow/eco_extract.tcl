# ==========================================================================
# eco_extract.tcl
# Extraction of the routed database for the timing ECO
# ==========================================================================

set eco_db $::env(RESULTS_DIR)/5_route.odb
source [file join [file dirname [info script]] eco_timing.tcl]
eco_extract $eco_spef
