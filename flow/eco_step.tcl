# ==========================================================================
# eco_step.tcl
# Timing ECO after the density fill step
# ==========================================================================

# The ECO needs sessions without the routed SDC (see eco.tcl). Each one
# is timed on its own, to follow the router's peak memory. The thread
# count is the ECO's own, so that its routing repeats whatever NUM_CORES
# the flow runs with.
#
# The stage runs with GEODUCK_ECO = 1, the flow's setting. Without it, the
# density fill step's copy of the routed database stands.
if {![info exists ::env(GEODUCK_ECO)] || $::env(GEODUCK_ECO) != 1} {
    puts "ECO stage off (GEODUCK_ECO = [expr {[info exists ::env(GEODUCK_ECO)] ? $::env(GEODUCK_ECO) : {unset}}])"
    return
}
foreach script {eco_extract.tcl eco.tcl eco_route.tcl eco_after.tcl} {
    exec /usr/bin/time -f "ECO session $script: %e s, peak %M KB" \
        openroad -exit -no_init -no_splash -threads $::env(GEODUCK_ECO_THREADS) \
        [file join [file dirname [info script]] $script] >@ stdout 2>@ stderr
}
