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

# The density fill step copied 5_route.odb to 6_1_fill.odb before this
# hook. The copy is removed, because make would take it as the stage's
# result after a failed session (run 26: the final report then ran on the
# database without the ECO). eco_route.tcl writes the stage's result.
file delete -force $::env(RESULTS_DIR)/6_1_fill.odb

# The router can stop with DRT-1231 on a routed pin left without an access
# point (run 24, two pins of untouched nets), though eco_route.tcl reroutes
# the nets whose wires set that up. The route session then runs again with
# the nets of the pins it names rerouted as well (6_eco_reroute_found.txt),
# at most three times. The log of a failed attempt is kept with the
# attempt's number.
set found $::env(RESULTS_DIR)/6_eco_reroute_found.txt
file delete -force $found

# GEODUCK_ECO_SESSIONS names a part of the sessions, for trials on a copy
# of their input databases
set sessions {eco_extract.tcl eco.tcl eco_route.tcl eco_after.tcl}
if {[info exists ::env(GEODUCK_ECO_SESSIONS)]} {
    set sessions $::env(GEODUCK_ECO_SESSIONS)
}

foreach script $sessions {
    set log $::env(LOG_DIR)/6_eco_[file rootname $script].log
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {
            exec /usr/bin/time -f "ECO session $script: %e s, peak %M KB" \
                openroad -exit -no_init -no_splash -threads $::env(GEODUCK_ECO_THREADS) \
                [file join [file dirname [info script]] $script] |& tee $log >@ stdout
        } message]
        if {!$failed} {
            break
        }
        set file [open $log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
        close $file
        if {$script ne "eco_route.tcl" || ![llength $pins] || $attempt == 3} {
            error "ECO session $script failed: $message"
        }
        file rename -force $log [file rootname $log]_attempt$attempt.log
        set file [open $found a]
        foreach {match pin} $pins {
            puts $file $pin
            puts "ECO route: DRT-1231 on $pin, routed again in attempt [expr {$attempt + 1}]"
        }
        close $file
    }
}
