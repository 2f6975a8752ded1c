# ==========================================================================
# clock_gates.tcl
# Clock gates moved onto register-tree levels that balance their branches
# ==========================================================================

# The tree builder drives the clock gates from a short tree of their own,
# about 300 ps ahead of the registers. Their enables then have little time,
# and the gated registers arrive anywhere within 120 ps of the others. Each
# gate is moved onto the net of its own clk tap, or above it, whose arrival
# plus the gate's own branch comes nearest the mean register arrival, and
# the tree that fed the gates is removed. Arrivals are taken at the slow
# corner from placement parasitics.
global gate_block clock_taps clock_tap_width clock_core_x

set gate_block [ord::get_db_block]
set gate_dbu   [$gate_block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_procs.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gate, if any, above a register clock pin, by its database name,
# which keeps the escapes of names from generate loops
proc gate_above {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 24} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return [[sta::sta_to_db_inst $cell] getName]
        }
        set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
        set net [get_nets -of_objects $input]
    }
    return ""
}

# Register arrivals by gate
array set gate_sum {}
array set gate_count {}
set free_sum 0.0
set free_count 0
foreach pin [all_registers -clock_pins -clock clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        continue
    }
    set gate [gate_above $pin]
    if {$gate eq ""} {
        set free_sum [expr {$free_sum + $arrival}]
        incr free_count
    } else {
        if {![info exists gate_count($gate)]} {
            set gate_sum($gate) 0.0
            set gate_count($gate) 0
        }
        set gate_sum($gate) [expr {$gate_sum($gate) + $arrival}]
        incr gate_count($gate)
    }
}
if {$free_count == 0 || [array size gate_count] == 0} {
    error "no ungated or no gated registers found on clk"
}
set target [expr {$free_sum / $free_count}]

# Nets that a gate may join: those above its own clk tap and the ungated
# tree nets below it, each with the arrival at its driver
proc gate_candidates {tap} {
    global gate_block
    lassign $tap tap_name ancestors
    set nets {}
    foreach name $ancestors {
        lappend nets [$gate_block findNet $name]
    }
    set pending [list [$gate_block findNet $tap_name]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    set candidates {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
                lassign [$driver getLocation] x y
                lappend candidates [list $net $arrival $x $y]
            }
        }
    }
    return $candidates
}

# Each gate onto the nearest-timed net within reach. The wire from the net
# costs about 0.2 ps a micron at the slow corner. The reach is 60 um from
# the net's driver: the L-2 engine gate, hung 88 um from a level-2 buffer,
# read 57.8 ps of clock-pin slew at TT at the tree step and 68.9 ps with
# global-route parasitics, against 60 ps (run 20), while gates within 36 um
# read under 45 ps.
set old_nets {}
foreach gate [lsort [array names gate_count]] {
    set inst  [$gate_block findInst $gate]
    set clock [$inst findITerm CLK]
    set gate_arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
    set branch [expr {$gate_sum($gate) / $gate_count($gate) - $gate_arrival}]
    set wanted [expr {$target - $branch}]
    lassign [$inst getLocation] gate_x gate_y
    set tap_index [expr {min(max(int(($gate_x - $clock_core_x) / $clock_tap_width), 0), [llength $clock_taps] - 1)}]
    set best ""
    foreach candidate [gate_candidates [lindex $clock_taps $tap_index]] {
        lassign $candidate net arrival x y
        set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $gate_dbu}]
        if {$distance > 60.0} {
            continue
        }
        set error [expr {abs($arrival + 0.2 * $distance - $wanted) + 0.05 * $distance}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $net $error $arrival $distance]
        }
    }
    if {$best eq ""} {
        error "no register-tree net within 60 um of $gate"
    }
    lassign $best net error arrival distance
    set old [$clock getNet]
    if {[lsearch -exact $old_nets $old] < 0} {
        lappend old_nets $old
    }
    $clock disconnect
    $clock connect $net
    puts [format "GATE %-44s %5d registers  branch %6.1f  was %6.1f  now %6.1f ps on %s (%.0f um)" \
        $gate $gate_count($gate) $branch $gate_arrival [expr {$arrival + 0.2 * $distance}] \
        [$net getName] $distance]
}

# The gates' own tree, now without loads other than the tree builder's
# dummy loads
set removed [remove_unloaded_buffers $gate_block]
puts [format "GATE %d gates moved, %d buffers of their tree removed, register mean %.1f ps" \
    [array size gate_count] $removed $target]
