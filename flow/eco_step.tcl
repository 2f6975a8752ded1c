# ==========================================================================
# eco_step.tcl
# Timing ECO after the density fill step
# ==========================================================================

# The ECO needs sessions without the routed SDC (see eco.tcl). Each one
# is timed on its own, to follow the router's peak memory. The thread
# count is the ECO's own, so that its routing repeats whatever NUM_CORES
# the flow runs with.
#
# The stage runs only with GEODUCK_ECO = 1. On run 21 its edits closed the
# slew misses, but its route of the changed nets, with every other net held
# as special wiring, left 43,788 markers of the sign-off deck in the 171
# windows drawn (V1 enclosure by M2, M2 and M3 corner spacing) and 10 wire
# ends that the GDS lacks, where the build without it had none, and its
# hold delays did not close the one hold miss.
# Without it, the density fill step's copy of the routed database stands.
if {![info exists ::env(GEODUCK_ECO)] || $::env(GEODUCK_ECO) != 1} {
    puts "ECO stage off (GEODUCK_ECO = [expr {[info exists ::env(GEODUCK_ECO)] ? $::env(GEODUCK_ECO) : {unset}}])"
    return
}
foreach script {eco.tcl eco_route.tcl} {
    exec /usr/bin/time -f "ECO session $script: %e s, peak %M KB" \
        openroad -exit -no_init -no_splash -threads $::env(GEODUCK_ECO_THREADS) \
        [file join [file dirname [info script]] $script] >@ stdout 2>@ stderr
}
