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
