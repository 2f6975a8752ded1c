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

# Each SRAM clock gate becomes an ICGx8DC, which drives the macro's 25 fF
# clock pin alone in 48 ps with 49 ps of slew at SS by its Liberty tables,
# where the wrapper's ICGx1 and a BUFx4f take about 82 ps and 75 ps. The
# gate is placed beside the pin and hung on the tree net within 80 um whose
# arrival, plus the wire at 0.2 ps a micron and the gate's delay, comes
# nearest the register target of the taps. The taps' pad chains of BUFx2
# are left out, because a long stub on one slows the whole tap behind it.
# The offset from the net's driver to the pin is then measured on each
# macro, and every gate is hung again twice with its own figure.
set sram_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
if {$sram_master eq "NULL"} {
    error "ICGx8DC_ASAP7_75t_R not found"
}
set dbu    [$block getDbUnitsPerMicron]
set target [lindex $::clock_balance_target 0]
estimate_parasitics -placement

# Driver of a net, or the empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Tree net of one SRAM gate at x y, for an offset from the net's driver to
# the macro's pin at a distance of reach um; returns {net arrival distance}
proc sram_tree_net {block root_name x y offset reach target} {
    set dbu [$block getDbUnitsPerMicron]
    if {![info exists ::sram_nets($root_name)]} {
        set root [$block findNet $root_name]
        if {$root eq "NULL"} {
            error "clock net $root_name is gone after the tree"
        }
        set ::sram_nets($root_name) [tree_nets $root]
    }
    set best ""
    foreach net $::sram_nets($root_name) {
        set driver [net_driver $net]
        if {$driver eq "" || [string match *_pad_* [$driver getName]]} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        if {$distance > 80.0} {
            continue
        }
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        set error [expr {abs($arrival + $offset + 0.2 * ($distance - $reach) - $target) + 0.05 * $distance}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $net $error $arrival $distance]
        }
    }
    if {$best eq ""} {
        error "no tree net within 80 um of $x $y"
    }
    return [list [lindex $best 0] [lindex $best 2] [lindex $best 3]]
}

array unset ::sram_nets
array set ::sram_nets {}
set sram_hung {}
foreach entry $sram_clocks {
    lassign $entry name gate_name root_name
    set inst  [$block findInst $name]
    set gate  [$block findInst $gate_name]
    set pin   [$inst findITerm clk]
    set box   [$pin getBBox]
    set y     [$box yMin]

    [$gate findITerm CLK] disconnect
    if {![$gate swapMaster $sram_master]} {
        error "clock gate $gate_name cannot take [$sram_master getName]"
    }
    [$pin getNet] setSigType CLOCK
    set macro_box [$inst getBBox]
    if {[$box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set gate_x [expr {[$macro_box xMin] - [$sram_master getWidth] - $dbu}]
    } else {
        set gate_x [expr {[$macro_box xMax] + $dbu}]
    }
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED

    lassign [sram_tree_net $block $root_name $gate_x $y 48.0 0.0 $target] net arrival distance
    [$gate findITerm CLK] connect $net
    lappend sram_hung [list $name $gate_name $root_name $gate_x $y]
}

# Offset from the driver to the pin measured, and each gate hung again
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set moves {}
    foreach entry $sram_hung {
        lassign $entry name gate_name root_name gate_x gate_y
        set clock  [[$block findInst $gate_name] findITerm CLK]
        set net    [$clock getNet]
        set driver [net_driver $net]
        lassign [$driver getLocation] driver_x driver_y
        set reach  [expr {double(abs($driver_x - $gate_x) + abs($driver_y - $gate_y)) / $dbu}]
        set at_pin [get_property [get_pins $name/clk] arrival_max_rise]
        set offset [expr {$at_pin - [get_property [get_pins [$driver getName]/Y] arrival_max_rise]}]
        lassign [sram_tree_net $block $root_name $gate_x $gate_y $offset $reach $target] new_net arrival distance
        lappend moves [list $clock $net $new_net]
        puts [format "CTS round %d %-48s pin %6.1f ps, offset %5.1f ps, on %-32s %6.1f ps %5.1f um" \
            $round $name $at_pin $offset [$new_net getName] $arrival $distance]
    }
    foreach move $moves {
        lassign $move clock net new_net
        if {$new_net ne $net} {
            $clock disconnect
            $clock connect $new_net
        }
    }
}

# SRAM clock arrivals against the register target
estimate_parasitics -placement
foreach entry $sram_hung {
    set name [lindex $entry 0]
    puts [format "CTS %-48s clock pin at %6.1f ps, slew %5.1f ps, register target %6.1f ps" \
        $name [get_property [get_pins $name/clk] arrival_max_rise] \
        [get_property [get_pins $name/clk] slew_max] $target]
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
