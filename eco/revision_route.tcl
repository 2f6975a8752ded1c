# ==========================================================================
# revision_route.tcl
# Routing of the nets that the I/O revision touched
# ==========================================================================

# Each window is routed in a session of its own (revision_window.tcl),
# from the west edge east, until a session finds no open net and writes
# 6_1_fill. The sessions are timed one by one, to follow the router's
# peak memory. make signoff routes the revision alone, after the base, so
# one window covers the die. Beside other runs a narrower window saves
# memory: 280 um, half the die, took 9.8 GB at 10% of the first pass and
# the whole die 16.8 GB (run 19, neither routed to the end).
set window_script [file join [file dirname [info script]] revision_window.tcl]
set results $::env(RESULTS_DIR)
if {![info exists ::env(REVISION_WINDOW_UM)]} {
    set ::env(REVISION_WINDOW_UM) 600
}

file delete -force $results/6_1_fill.odb
set input $results/6_revision.odb
for {set window 1} {![file exists $results/6_1_fill.odb]} {incr window} {
    if {$window > 12} {
        error "REVISION route: nets still open after 12 windows"
    }
    set output $results/6_revision_window_$window.odb
    set ::env(REVISION_ROUTE_IN)  $input
    set ::env(REVISION_ROUTE_OUT) $output
    exec /usr/bin/time -f "REVISION route session $window: %e s, peak %M KB" \
        openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $window_script \
        >@ stdout 2>@ stderr
    set input $output
}
