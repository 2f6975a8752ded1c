# ==========================================================================
# cts_post.tcl
# SRAM clocks and scan enable after the tree, timing repair
# ==========================================================================

global sram_clocks

set block [ord::get_db_block]

# Leaf nets of the tree below a root net: nets of the tree that reach a
# register clock pin
proc tree_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential]} {
                set leaf 1
            } elseif {[string match BUF* [$master getName]] ||
                      [string match ICG* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Driver location of a net
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "net [$net getName] has no driver"
}

# Each SRAM clock pin joins the nearest ungated leaf of its own root
array set leaves {}
foreach entry $sram_clocks {
    lassign $entry name root_name
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
        error "clock net $root_name of $name is gone after the tree"
    }
    if {![info exists leaves($root_name)]} {
        set leaves($root_name) [tree_leaves $root]
    }
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    set box  [$pin getBBox]
    set x    [$box xMin]
    set y    [$box yMin]
    set best ""
    set best_distance 0
    foreach net $leaves($root_name) {
        lassign [driver_location $net] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf found below $root_name for $name"
    }
    $pin connect $best
    puts [format "CTS %-48s on %-24s %6.1f um from its driver" $name [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Clock gates on the register tree
source [file join [file dirname [info script]] clock_gates.tcl]

# Scan enable tree
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Propagated clocks from here on
set ::clock_tree_built 1
read_sdc $::env(GEODUCK_SDC)
estimate_parasitics -placement

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing_helper
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
detailed_placement
check_placement -verbose
