# ==========================================================================
# clock_balance.tcl
# Early clk taps padded to the latest tap
# ==========================================================================

# The tree builder has no latency target across roots, and a tap of 800
# registers gets three levels more than one of 60. Each tap's mean
# register arrival is measured at both corners and the early taps get a
# chain of buffers at their inputs. In the session of both corners, the
# late arrival is the slow corner's and the early arrival the fast one's.
global clock_taps balance_block

set balance_block  [ord::get_db_block]
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$balance_master eq "NULL"} {
    error "BUFx2_ASAP7_75t_L not found"
}

set_propagated_clock [all_clocks]

# Ungated register clock pins below a tap
proc tap_registers {net_name} {
    global balance_block
    set pins {}
    set pending [list [$balance_block findNet $net_name]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && [$master getType] ne "BLOCK"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            } elseif {[string match BUF* [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $pins
}

# Mean late and early arrival of every tap with registers. The gate step
# removes a tap whose only loads were gates that it moved elsewhere.
proc tap_means {} {
    global clock_taps balance_block
    estimate_parasitics -placement
    set means {}
    foreach tap $clock_taps {
        set net_name [lindex $tap 0]
        if {[$balance_block findNet $net_name] eq "NULL"} {
            continue
        }
        set late  0.0
        set early 0.0
        set count 0
        foreach pin [tap_registers $net_name] {
            set arrival_late  [get_property $pin arrival_max_rise]
            set arrival_early [get_property $pin arrival_min_rise]
            if {$arrival_late eq "" || $arrival_early eq ""} {
                continue
            }
            set late  [expr {$late + $arrival_late}]
            set early [expr {$early + $arrival_early}]
            incr count
        }
        if {$count > 0} {
            dict set means $net_name [list [expr {$late / $count}] [expr {$early / $count}] $count]
        }
    }
    return $means
}

# Tap buffer driving a tap net
proc tap_buffer {net_name} {
    global balance_block
    foreach iterm [[$balance_block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "tap net $net_name has no driver"
}

# Target and first guess of one buffer's delay, late and early. The script
# runs again once the clock gates have loaded the taps, and then keeps the
# target, the step and the pads of the first run.
set means [tap_means]
if {[dict size $means] == 0} {
    error "no registers found below the clk taps"
}
set first_run [expr {![info exists ::clock_balance_target]}]
if {$first_run} {
    set target_late  0.0
    set target_early 0.0
    dict for {net_name mean} $means {
        set target_late  [expr {max($target_late, [lindex $mean 0])}]
        set target_early [expr {max($target_early, [lindex $mean 1])}]
    }
    set ::clock_balance_target [list $target_late $target_early 20.0 12.0]
}
lassign $::clock_balance_target target_late target_early step_late step_early

# Pads already in place, from the tap upwards
array set padding {}
foreach net_name [dict keys $means] {
    set padding($net_name) {}
    set tap [tap_buffer $net_name]
    while 1 {
        set driver ""
        foreach iterm [[[$tap findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match *_pad_* [$driver getName]]} {
            break
        }
        set padding($net_name) [linsert $padding($net_name) 0 [$driver getName]]
        set tap $driver
    }
}

# The first round pads from a guess of one pad's delay. Later rounds take
# the delay measured on the padded taps and correct each tap by its own
# remaining error.
set base_means $means
for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    dict for {net_name mean} $means {
        lassign $mean late early count
        set wanted [expr {round((($target_late - $late) / $step_late + ($target_early - $early) / $step_early) / 2.0)}]
        set wanted [expr {max($wanted, -[llength $padding($net_name)])}]
        set tap [tap_buffer $net_name]
        lassign [$tap getLocation] tap_x tap_y

        # Each pad buffer goes between the tap's input net and the tap
        while {$wanted > 0} {
            set input [[$tap findITerm A] getNet]
            set index 0
            while {[$balance_block findInst [format "%s_pad_%d" [$tap getName] $index]] ne "NULL"} {
                incr index
            }
            set name [format "%s_pad_%d" [$tap getName] $index]
            set inst  [odb::dbInst_create $balance_block $balance_master $name]
            set net   [odb::dbNet_create $balance_block ${name}_net]
            $net setSigType CLOCK
            $inst setLocation $tap_x $tap_y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $input
            [$inst findITerm Y] connect $net
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $net
            lappend padding($net_name) $name
            incr wanted -1
            set changed 1
        }

        # The pad nearest the tap is taken out where a round overshot
        while {$wanted < 0} {
            set inst   [$balance_block findInst [lindex $padding($net_name) end]]
            set input  [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $input
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set padding($net_name) [lrange $padding($net_name) 0 end-1]
            incr wanted
            set changed 1
        }
    }
    set means [tap_means]
    if {!$changed} {
        break
    }
    if {!$first_run} {
        continue
    }

    set sum_late  0.0
    set sum_early 0.0
    set buffers   0
    dict for {net_name mean} $means {
        set count [llength $padding($net_name)]
        if {$count > 0} {
            set sum_late  [expr {$sum_late + [lindex $mean 0] - [lindex [dict get $base_means $net_name] 0]}]
            set sum_early [expr {$sum_early + [lindex $mean 1] - [lindex [dict get $base_means $net_name] 1]}]
            incr buffers $count
        }
    }
    if {$buffers == 0} {
        break
    }
    set step_late  [expr {$sum_late / $buffers}]
    set step_early [expr {$sum_early / $buffers}]
    set ::clock_balance_target [list $target_late $target_early $step_late $step_early]
    puts [format "BALANCE round %d: %d pad buffers, %.1f ps late and %.1f ps early each" \
        $round $buffers $step_late $step_early]
}

# Report
foreach tap $clock_taps {
    set net_name [lindex $tap 0]
    if {[$balance_block findNet $net_name] eq "NULL"} {
        puts [format "BALANCE %-18s removed" $net_name]
        continue
    }
    if {![dict exists $means $net_name]} {
        puts [format "BALANCE %-18s no registers" $net_name]
        continue
    }
    lassign [dict get $means $net_name] late early count
    puts [format "BALANCE %-18s %5d registers  %2d pads  late %6.1f ps  early %6.1f ps" \
        $net_name $count [llength $padding($net_name)] $late $early]
}
puts [format "BALANCE target late %.1f ps, early %.1f ps" $target_late $target_early]
