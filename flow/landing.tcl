# ==========================================================================
# landing.tcl
# Line-buffer landing registers moved to their channel mouths
# ==========================================================================

# Each pair of LB macros faces one channel, and both banks of the pair are
# read in the same cycle. The landing registers pick two lanes out of 128
# read bits, but the placer pulls them, with their select logic, next to
# the upsampler, 150 um and more from the pins. After global placement
# they are moved with their fan-in cone to the channel mouth, where the
# read data leaves the macros, and detailed placement legalizes them.
# A placement region does not serve: the placer diverges on regions this
# small (GPL-0304).
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set depth [expr {round(12.0 * $dbu)}]
set halo  [expr {round(2.2 * $dbu)}]
set wing  [expr {round(10.0 * $dbu)}]

# Line-buffer macros by bank
array set bank_macro {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_line_buffer[./]g_bank\[([0-7])\][./]u_bank[./]} $name -> bank]} {
        set bank_macro($bank) $inst
    }
}
if {[array size bank_macro] != 8} {
    error "found [array size bank_macro] line-buffer macros, expected 8"
}

# Landing registers and their lane selects by bank
array set landing_members {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_line_buffer[./]bank_landing\[([0-9]+)\]} $name -> bit]} {
        lappend landing_members([expr {$bit / 20}]) $inst
    } elseif {[regexp {u_line_buffer[./]g_bank\[([0-7])\]\.bank_(lanes|pending)} $name -> bank]} {
        lappend landing_members($bank) $inst
    }
}

# Combinational fan-in of a register's D pin inside the line buffer,
# up to registers, macros and ports
proc landing_cone {inst} {
    set cone {}
    set pending [list [$inst findITerm D]]
    while {[llength $pending] > 0} {
        set iterm [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set cell [$driver getInst]
            set master [$cell getMaster]
            if {[$master getType] eq "BLOCK" || [$master isSequential] ||
                [lsearch -exact $cone $cell] >= 0 ||
                ![string match {*u_line_buffer/*} [$cell getName]]} {
                continue
            }
            lappend cone $cell
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending $input
                }
            }
        }
    }
    return $cone
}

# Each pair's cells in rows across the channel mouth and a strip above it
for {set pair 0} {$pair < 4} {incr pair} {
    set left  [$bank_macro([expr {2 * $pair}]) getBBox]
    set right [$bank_macro([expr {2 * $pair + 1}]) getBBox]
    if {[$bank_macro([expr {2 * $pair}]) getOrient] ne "MY" ||
        [$right xMin] - [$left xMax] > 12 * $dbu} {
        error "LB[expr {2 * $pair}] and LB[expr {2 * $pair + 1}] do not face one channel"
    }
    set top [expr {max([$left yMax], [$right yMax])}]
    set boxes [list \
        [list [expr {[$left xMax] + $halo}] [expr {$top - $depth}] [expr {[$right xMin] - $halo}] $top] \
        [list [expr {[$left xMax] - $wing}] [expr {$top + $halo}] [expr {[$right xMin] + $wing}] [expr {$top + $depth}]]]

    set cells {}
    foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        if {![info exists landing_members($bank)]} {
            error "no landing registers found for bank $bank"
        }
        foreach inst $landing_members($bank) {
            foreach cell [concat [list $inst] [landing_cone $inst]] {
                if {[lsearch -exact $cells $cell] < 0} {
                    lappend cells $cell
                }
            }
        }
    }

    # Sites one cell apart in both boxes, filled in order; the detailed
    # placer then legalizes the overlaps
    set sites {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set y $y0} {$y < $y1} {incr y [expr {round(0.54 * $dbu)}]} {
            for {set x $x0} {$x < $x1} {incr x [expr {round(0.9 * $dbu)}]} {
                lappend sites [list $x $y]
            }
        }
    }
    if {[llength $cells] > [llength $sites]} {
        error "pair $pair has [llength $cells] landing cells for [llength $sites] sites"
    }
    set index 0
    foreach cell $cells {
        $cell setLocation {*}[lindex $sites $index]
        $cell setPlacementStatus PLACED
        incr index
    }
    puts [format "LANDING pair %d: %d cells moved to x %.1f to %.1f um, y %.1f to %.1f um" $pair \
        [llength $cells] [expr {double([$left xMax]) / $dbu}] [expr {double([$right xMin]) / $dbu}] \
        [expr {double($top - $depth) / $dbu}] [expr {double($top + $depth) / $dbu}]]
}
