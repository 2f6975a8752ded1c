# ==========================================================================
# cts_post.tcl
# Taps, clock gates, SRAM clocks and repair after the tree
# ==========================================================================

global sram_clocks

set block [ord::get_db_block]

# Taps of clk balanced
source [file join [file dirname [info script]] clock_balance.tcl]

# Clock gates on the register tree
source [file join [file dirname [info script]] clock_gates.tcl]

# SRAM clocks on the register tree

# Ungated nets of the tree below a root net, with a driver of their own
proc tree_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]] == 0} {
            lappend nets $net
        }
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
    return $nets
}

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# tree net within 80 um whose arrival, plus the wire at 0.2 ps a micron and
# about 20 ps of the buffer, comes nearest the register target of the taps.
# Hung on the nearest leaf directly, pins 30 to 50 um from the leaf's
# driver reached 117 ps of slew at TT and arrived up to 85 ps late at SS.
set sram_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$sram_master eq "NULL"} {
    error "BUFx4f_ASAP7_75t_L not found"
}
set dbu    [$block getDbUnitsPerMicron]
set target [lindex $::clock_balance_target 0]
estimate_parasitics -placement
array set sram_nets {}
set sram_index 0
foreach entry $sram_clocks {
    lassign $entry name root_name
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
        error "clock net $root_name of $name is gone after the tree"
    }
    if {![info exists sram_nets($root_name)]} {
        set sram_nets($root_name) [tree_nets $root]
    }
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    set box  [$pin getBBox]
    set x    [$box xMin]
    set y    [$box yMin]
    set best ""
    foreach net $sram_nets($root_name) {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        if {$distance > 80.0} {
            continue
        }
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        set error [expr {abs($arrival + 0.2 * $distance + 20.0 - $target) + 0.05 * $distance}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $net $error $arrival $distance]
        }
    }
    if {$best eq ""} {
        error "no tree net within 80 um of the clock pin of $name"
    }
    lassign $best net error arrival distance

    set buffer [odb::dbInst_create $block $sram_master clock_sram_$sram_index]
    set output [odb::dbNet_create $block clock_sram_${sram_index}_net]
    $output setSigType CLOCK
    set macro_box [$inst getBBox]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$macro_box xMin] - [$sram_master getWidth] - $dbu}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $dbu}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $pin connect $output
    incr sram_index
    puts [format "CTS %-48s on %-32s %6.1f ps  %5.1f um from its driver" $name [$net getName] \
        $arrival $distance]
}

# Taps again, since the gates and SRAM buffers load the nets that they join
source [file join [file dirname [info script]] clock_balance.tcl]

# Scan enable tree
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Propagated clocks from here on
set ::clock_tree_built 1
read_sdc $::env(GEODUCK_SDC)
estimate_parasitics -placement

# Scan-enable tree before repair, at the Liberty limit of 320 ps
lassign [scan_enable_slew $block 320] worst pin over
puts [format "SCAN_EN before repair: worst slew %.1f ps at %s, %d pins over 320 ps" $worst $pin $over]

# Design repair with the scan enable's case lifted, so that the tree's
# nets are judged too (both modes hold scan_en constant). Every net is
# repaired with a margin that leaves room for the routed wires: on run 21,
# 11 line-buffer and L-2 pins that the flow had met read up to 19 ps (6%)
# over at SS once extracted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15 -verbose
set_case_analysis 0 [get_ports scan_en]

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing_helper
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
detailed_placement
check_placement -verbose

# Scan-enable tree after repair and legalization
estimate_parasitics -placement
set added 0
set cells [scan_enable_cells $block]
foreach inst $cells {
    if {![string match scan_en_tree_* [$inst getName]]} {
        incr added
    }
}
lassign [scan_enable_slew $block 320] worst pin over
puts [format "SCAN_EN after repair: %d cells, %d added by repair, worst slew %.1f ps at %s, %d pins over 320 ps" \
    [llength $cells] $added $worst $pin $over]
