# ==========================================================================
# clock_procs.tcl
# Procedures shared by the tree and scan enable scripts
# ==========================================================================

# Groups of at most limit items {object x y} by halving along the longer side
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

# Clock-tree buffers whose outputs reach no load but the tree builder's
# dummy loads, removed until none is left; returns the count
proc remove_unloaded_buffers {block} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            set loaded 0
            set dummies {}
            if {$net ne "NULL"} {
                if {[llength [$net getBTerms]] > 0} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    if {[string match clkload* [[$iterm getInst] getName]]} {
                        lappend dummies [$iterm getInst]
                    } else {
                        set loaded 1
                    }
                }
            }
            if {$loaded} {
                continue
            }
            foreach dummy $dummies {
                odb::dbInst_destroy $dummy
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set changed 1
        }
    }
    return $removed
}

# Buffers of the scan-enable tree, found from the port through buffers
proc scan_enable_cells {block} {
    set cells {}
    set pending [list [[$block findBTerm scan_en] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend cells $inst
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $cells
}

# Worst slew on the scan-enable tree's input pins with the case lifted;
# returns {worst_ps pin over_count}
proc scan_enable_slew {block limit} {
    unset_case_analysis [get_ports scan_en]
    set worst 0.0
    set worst_pin ""
    set over 0
    set nets [list [[$block findBTerm scan_en] getNet]]
    foreach inst [scan_enable_cells $block] {
        lappend nets [[$inst findITerm Y] getNet]
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set pin  [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                error "scan-enable pin $name not found in the timing graph"
            }
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
            if {$slew > $limit} {
                incr over
            }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    return [list $worst $worst_pin $over]
}
