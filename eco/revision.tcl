# ==========================================================================
# revision.tcl
# I/O revision edits on the routed base database
# ==========================================================================

# Runs through the flow's run target in the revision variant. REVISION_BASE
# names the base variant's results, whose 6_final.odb and 6_final.spef are
# read and never written.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set flow_dir [file join [file dirname [info script]] .. flow]
set base     $::env(REVISION_BASE)
set reports  $::env(REPORTS_DIR)
set results  $::env(RESULTS_DIR)

read_db $base/6_final.odb
source $flow_dir/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Timing view
# --------------------------------------------------------------------------

# Unchanged nets keep the base's extracted parasitics, and nets that the
# edits touch are estimated from their placement. The SDC is read after the
# SPEF, because the port budgets refer to the register nearest the mean
# extracted clock arrival.
foreach scene [sta::scenes] {
    read_spef -corner $scene $base/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(GEODUCK_SDC)
set_propagated_clock [all_clocks]

# Worst slack of the ports that match, at one corner
proc port_slack {patterns side scene} {
    set worst ""
    foreach {direction filter} {-from input -to output} {
        set ports [get_ports -quiet -filter "direction == $filter" $patterns]
        if {![llength $ports]} {
            continue
        }
        foreach path [find_timing_paths $direction $ports -path_delay $side -scenes $scene \
                          -group_path_count 1 -sort_by_slack] {
            if {$worst eq "" || [$path slack] < $worst} {
                set worst [$path slack]
            }
        }
    }
    if {$worst eq ""} {
        error "no $side paths at $patterns"
    }
    return [expr {$worst * 1e12}]
}

# Worst slack, TNS and violators at each corner, then the revised ports
proc revision_report {label} {
    set file [open $::reports/6_revision_$label.rpt w]
    foreach scene [sta::scenes] {
        foreach {side word} {max setup min hold} {
            set total 0.0
            set count 0
            foreach path [find_timing_paths -path_delay $side -scenes $scene \
                              -group_path_count 1000000 -slack_max 0] {
                set total [expr {$total + [$path slack]}]
                incr count
            }
            set worst [lindex [find_timing_paths -path_delay $side -scenes $scene \
                                   -group_path_count 1 -sort_by_slack] 0]
            set line [format "REVISION %-8s %-5s %-5s worst %8.1f ps  TNS %9.1f ps  %5d endpoints under 0" \
                          $label $scene $word [expr {[$worst slack] * 1e12}] [expr {$total * 1e12}] $count]
            puts $line
            puts $file $line
        }
    }
    set groups {
        coefficient {l2_data l2_valid l2_last l2_refresh l1_data l1_valid l1_last}
        ready       {l2_ready l1_ready}
        temporal    {temporal_out_tdata temporal_out_tvalid temporal_out_tlast}
        tready      {temporal_out_tready}
    }
    foreach {name patterns} $groups {
        foreach scene [sta::scenes] {
            set line [format "REVISION %-8s %-5s port %-11s setup %8.1f ps  hold %8.1f ps" $label $scene $name \
                          [port_slack $patterns max $scene] [port_slack $patterns min $scene]]
            puts $line
            puts $file $line
        }
    }
    close $file
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
        > $::reports/6_revision_${label}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
        > $::reports/6_revision_${label}_hold.rpt
    report_checks -to [get_ports {temporal_out_tdata temporal_out_tvalid temporal_out_tlast}] \
        -path_delay max -scenes slow -format full_clock_expanded \
        > $::reports/6_revision_${label}_temporal.rpt
}

revision_report base

# --------------------------------------------------------------------------
# Frozen clock tree
# --------------------------------------------------------------------------

# Buffers, inverters and clock gates from each clock port to the registers
# and macros. They and their nets take dont_touch, so that repair leaves
# them as they are.
proc repeater {master} {
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        switch [$mterm getIoType] {
            INPUT  {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

set clock_nets  {}
set clock_cells {}
set pending {}
foreach name {clk reg_clk} {
    lappend pending [[$block findBTerm $name] getNet]
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets $net]} {
        continue
    }
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal]} {
            continue
        }
        set gate [expr {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
        if {![repeater $master] && !$gate} {
            continue
        }
        dict set clock_cells $inst 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
foreach net [dict keys $clock_nets] {
    $net setDoNotTouch 1
}
foreach inst [dict keys $clock_cells] {
    $inst setDoNotTouch 1
}
puts "REVISION clock tree held: [dict size $clock_cells] cells, [dict size $clock_nets] nets"

# --------------------------------------------------------------------------
# Cells before the edits
# --------------------------------------------------------------------------

array unset before
array unset before_master
foreach inst [$block getInsts] {
    set before([$inst getName]) [$inst getLocation]
    set before_master([$inst getName]) [[$inst getMaster] getName]
}

# Pins of each signal net before the edits: a net whose pins are still
# these is the net that the base's extraction describes
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
array unset base_pins
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set base_pins([$net getName]) [net_pins $net]
    }
}

# --------------------------------------------------------------------------
# The base's extraction, read again
# --------------------------------------------------------------------------

# The repair times every net that it changes from its placement, and the
# base's extraction is lost for it even where the wire stays. On run 26
# the repair's eight VT swaps and one sizing on the write-back port's ready
# tree left its 70-load net20967 with a placement estimate (41.95 fF
# against 40.86 fF extracted, and 41 ps less delay to and through the OA211
# on sign-off's worst path), and its view of the 262 endpoints behind
# temporal_out_tready differed from sign-off's on the routed revision by
# -29 to +21 ps: the repair stopped at +6.2 ps while sign-off read
# -11.8 ps. A VT swap keeps every
# pin shape (the kit's cells differ only in their VT layers), so swapped
# cells keep their wires below, and each net whose pins are still the
# base's takes the base's extraction again here (for the nets of a cell
# sized to another footprint, whose wires are routed again, that takes the
# new route to follow the old). Nets that the edits rewired or added are
# estimated from their placement.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

proc read_base_extraction {} {
    # Rewired nets: the base's nets whose pins changed. New nets: those
    # that the base does not have. Both are timed from their placement.
    # Removed nets: the base's nets that the repair took out (a buffer
    # removed). Rewired and removed nets are dropped from the copy.
    set skip {}
    set estimated {}
    set present {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set key [string map {\\ {}} $name]
        dict set present $name 1
        if {![info exists ::base_pins($name)]} {
            dict set estimated $key 1
        } elseif {$::base_pins($name) ne [net_pins $net]} {
            dict set skip $key 1
            dict set estimated $key 1
        }
    }
    set rewired [dict size $skip]
    foreach name [array names ::base_pins] {
        if {![dict exists $present $name]} {
            dict set skip [string map {\\ {}} $name] 1
        }
    }

    # A scene's view is replaced whole by read_spef (on run 26's database
    # the new pin nets lost their estimates), so each scene's copy carries the
    # estimates of those nets too, from the estimate's own SPEF in the
    # base's units (ns, pF, ohm against ps, fF, kohm)
    set stem $::results/6_revision_estimate
    estimate_parasitics -placement -spef_file $stem.spef
    set copies {}
    set outs {}
    foreach scene [sta::scenes] {
        if {![file exists ${stem}_$scene.spef]} {
            error "no estimate SPEF ${stem}_$scene.spef for scene $scene"
        }
        lappend copies $scene $::results/6_revision_base_$scene.spef
        lappend outs [open $::results/6_revision_base_$scene.spef w]
    }

    # A coupling capacitance of a kept net to a dropped one is kept as a
    # capacitance to ground
    set in [open $::base/6_final.spef r]
    set ids {}
    set dropping 0
    set dropped 0
    set grounded 0
    set part ""
    while {[gets $in line] >= 0} {
        if {$dropping} {
            if {[string match {[*]END*} $line]} {
                set dropping 0
            }
            continue
        }
        if {[regexp {^[*]D_NET\s+(\S+)} $line -> id]} {
            set part ""
            if {[dict exists $ids $id] || [dict exists $skip [string map {\\ {}} $id]]} {
                set dropping 1
                incr dropped
                continue
            }
        } elseif {[string match {[*]CAP*} $line]} {
            set part cap
        } elseif {[string match {[*]*} $line]} {
            set part ""
            if {[regexp {^([*][0-9]+)\s+(\S+)$} $line -> id name] \
                    && [dict exists $skip [string map {\\ {}} $name]]} {
                dict set ids $id 1
            }
        } elseif {$part eq "cap" \
                      && [regexp {^(\S+)\s+((\S+):\S+)\s+((\S+):\S+)\s+(\S+)$} $line -> \
                              index first first_net second second_net value]} {
            # Either node may be the other net's
            if {[dict exists $ids $second_net] || [dict exists $skip [string map {\\ {}} $second_net]]} {
                set line "$index $first $value"
                incr grounded
            } elseif {[dict exists $ids $first_net] || [dict exists $skip [string map {\\ {}} $first_net]]} {
                set line "$index $second $value"
                incr grounded
            }
        }
        foreach out $outs {
            puts $out $line
        }
    }
    close $in
    # A rewired net that the copy still held would be read with pins that
    # it no longer has
    if {[dict size $skip] && !$dropped} {
        error "none of [dict size $skip] rewired nets found in the base's extraction"
    }

    set appended 0
    foreach {scene copy} $copies out $outs {
        set in [open ${stem}_$scene.spef r]
        set keep 0
        set part ""
        set count 0
        while {[gets $in line] >= 0} {
            if {[regexp {^[*]D_NET\s+(\S+)\s+(\S+)} $line -> name total]} {
                set keep [dict exists $estimated [string map {\\ {}} $name]]
                set part ""
                if {$keep} {
                    puts $out "*D_NET $name [expr {$total / 1000.0}]"
                    incr count
                }
                continue
            }
            if {!$keep} {
                continue
            }
            switch -glob -- $line {
                {[*]CAP*} {set part cap}
                {[*]RES*} {set part res}
                {[*]END*} {set part ""; set keep 0}
                {[*]*}    {}
                default {
                    if {$part ne "" && [regexp {^(\S+\s.*\s)(\S+)$} $line -> head value]} {
                        set scale [expr {$part eq "cap" ? 1e-3 : 1e3}]
                        set line $head[expr {$value * $scale}]
                    }
                }
            }
            puts $out $line
        }
        close $in
        close $out
        file delete ${stem}_$scene.spef
        if {$count != [dict size $estimated]} {
            error "the estimate of scene $scene holds $count of [dict size $estimated] estimated nets"
        }
        set appended $count
    }
    foreach {scene copy} $copies {
        read_spef -corner $scene $copy
        file delete $copy
    }
    puts "REVISION base's extraction read again: $dropped nets dropped ($rewired rewired, the rest removed), $grounded coupling capacitances to them grounded, $appended nets estimated"
    return [list $rewired $appended]
}

proc worst_setup {scene} {
    set path [lindex [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    return [expr {[$path slack] * 1e12}]
}

proc master_changes {} {
    set count 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![info exists ::round_master($name)] || $::round_master($name) ne [[$inst getMaster] getName]} {
            incr count
        }
    }
    return $count
}

source $flow_dir/route_pre.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
est::set_parasitics_src placement

# --------------------------------------------------------------------------
# Temporal write-back pins to the east edge
# --------------------------------------------------------------------------

# The cell behind a port: for an output the first driver that is not a
# buffer or inverter, for an input the first such load
proc behind {bterm} {
    set net [$bterm getNet]
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "OUTPUT" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
                continue
            }
            if {![repeater [$inst getMaster]]} {
                lappend found $inst
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || $next eq $net || [$next getSigType] in {POWER GROUND}} {
                    continue
                }
                lappend pending $next
            }
        }
    }
    if {![llength $found]} {
        error "no logic behind [$bterm getName]"
    }
    return $found
}

# Each port takes the mean place of the cells behind it. Pins run from the
# north end of the edge in falling order of that place's y, which matches
# sorted register rows to sorted pin rows and so gives the shortest total
# wire for routes that all run east.
set places {}
foreach bterm [$block getBTerms] {
    if {![string match temporal_out_* [$bterm getName]]} {
        continue
    }
    set cells [behind $bterm]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    lappend places [list [$bterm getName] [expr {$sum_x / [llength $cells]}] \
                        [expr {$sum_y / [llength $cells]}] [[lindex $cells 0] getName]]
}
set places [lsort -real -decreasing -index 1 $places]
set places [lsort -real -decreasing -index 2 $places]
if {[llength $places] != 131} {
    error "expected 131 temporal write-back ports, found [llength $places]"
}

set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_right  [expr {double([$die xMax]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top   [expr {double([$core yMax]) / $dbu}]

set pitch  0.288
set offset 0.012
set track  0.048
set position [expr {$core_top - 1.0}]
set moved_ports {}
foreach place $places {
    lassign $place name x y cell
    set snapped [expr {$offset + round(($position - $offset) / $track) * $track}]
    place_pin -pin_name $name -layer M4 -location [list $die_right $snapped] \
        -pin_size {0.240 0.024} -force_to_die_boundary
    lappend moved_ports $name $snapped
    set behind_cell($name) [string map {\\ {}} $cell]
    set position [expr {$position - $pitch}]
}

# Pin order of the whole revision for the hand-off, by edge
set order {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances [list \
        0 [expr {[$die yMax] - [$box yMax]}] \
        1 [expr {[$die xMax] - [$box xMax]}] \
        2 [expr {[$box yMin] - [$die yMin]}] \
        3 [expr {[$box xMin] - [$die xMin]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$edge % 2 ? -$y : $x}]

    # On the die's edge, as in the base's pin order
    switch $edge {
        0 {set y [expr {[$die yMax] / double($dbu)}]}
        1 {set x [expr {[$die xMax] / double($dbu)}]}
        2 {set y [expr {[$die yMin] / double($dbu)}]}
        3 {set x [expr {[$die xMin] / double($dbu)}]}
    }
    set name [$bterm getName]
    set note [expr {[info exists behind_cell($name)] ? $behind_cell($name) : ""}]
    lappend order [list $edge $along [format "%-6s %-3s %9.3f %9.3f  %-26s %s" \
        [lindex {north east south west} $edge] [[$box getTechLayer] getName] $x $y $name $note]]
}
set order_file [open $::env(GEODUCK_PIN_ORDER) w]
puts $order_file "# side layer x_um y_um port cell_behind"
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $order]] {
    puts $order_file [string trimright [lindex $entry 2]]
}
close $order_file
puts "REVISION [expr {[llength $moved_ports] / 2}] pins on the east edge from y [format %.3f [lindex $moved_ports 1]] to [format %.3f [lindex $moved_ports end]]"

# --------------------------------------------------------------------------
# Pin buffers
# --------------------------------------------------------------------------

# Every moved pin is driven or received by a buffer of its own next to it.
# The old port buffers stay by the registers and drive the wire to the new
# buffer, so the registers and their clock leaves do not move.
set pin_buffer BUFx4f_ASAP7_75t_R
set buffer_x [expr {$core_right - 1.0}]
foreach {name y} $moved_ports {
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    set safe  [regsub -all {[^A-Za-z0-9_]} $name _]
    if {[$bterm getIoType] eq "INPUT"} {
        set loads {}
        foreach iterm [$net getITerms] {
            lappend loads [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        }
        insert_buffer -buffer_cell $pin_buffer -net [get_nets [$net getName]] \
            -load_pins $loads -location [list $buffer_x $y] \
            -buffer_name revision_pin_$safe -net_name revision_pin_$safe
    } else {
        insert_buffer -buffer_cell $pin_buffer -net [get_nets [$net getName]] \
            -location [list $buffer_x $y] \
            -buffer_name revision_pin_$safe -net_name revision_pin_$safe
    }
}

# --------------------------------------------------------------------------
# Hold at every corner, then setup
# --------------------------------------------------------------------------

# SLVT is open to repair here, as in the timing ECO, and barred again after
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $::env(GEODUCK_ECO_HOLD_MARGIN) \
    -max_buffer_percent 1 -verbose

# The setup repair runs with the incremental global route stopped, and
# only swaps VT and sizes cells up, which keep every net's pins and its
# route. On run 31's base a setup repair beside the incremental route
# undid its own moves, left it with a pin off its net's segments, and the
# session stopped with GRT-0703. The edits so far are routed here.
global_route -end_incremental
est::set_parasitics_src placement
set sequence {}
foreach move [split $::env(GEODUCK_ECO_SETUP_SEQUENCE) ,] {
    if {$move in {vt_swap sizeup}} {
        lappend sequence $move
    }
}
set sequence [join $sequence ,]

# Setup in rounds, each judged on the base's extraction read again, until
# the worst slack at SS reaches the margin, a round changes no cell, or
# four rounds have run
set margin $::env(GEODUCK_ECO_SETUP_MARGIN)
for {set round 1} {1} {incr round} {
    array unset round_master
    foreach inst [$block getInsts] {
        set round_master([$inst getName]) [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $margin \
        -sequence $sequence -verbose
    set edits    [master_changes]
    lassign [read_base_extraction] rewired estimated
    set worst [worst_setup slow]
    puts [format "REVISION setup round %d: %d cells added or changed, worst %.1f ps at SS on the base's extraction and %d estimated nets (%d of them rewired)" \
              $round $edits $worst $estimated $rewired]
    if {$worst >= $margin || $edits == 0 || $round == 4} {
        break
    }
}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# The incremental global route starts again, so that legalization's moves
# are routed
global_route -start_incremental
est::set_parasitics_src placement

# --------------------------------------------------------------------------
# Legalize only what changed
# --------------------------------------------------------------------------

# A cell that only changed its VT keeps its place and its wires
set changed {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists before($name)]} {
        lappend changed $inst
    } elseif {$before_master($name) ne $master} {
        if {[footprint $before_master($name)] eq [footprint $master]} {
            incr swapped
        } else {
            lappend changed $inst
        }
    }
}

# The legalizer treats fillers as blockages, and a new cell often lands on
# other cells. Fillers within 3 um and two rows of each changed cell give
# way, so that the legalizer finds free sites near it, and the gaps left
# after legalization are filled again. Sign-off does not count fillers
# among the added or removed cells.
proc clear_fill {cells margin_x margin_y} {
    set windows {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend windows [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
                              [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
    }
    set removed 0
    foreach filler [$::block getInsts] {
        if {[[$filler getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$filler getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $filler
                incr removed
                break
            }
        }
    }
    return $removed
}
set removed_fill [clear_fill $changed [expr {round(3.0 * $dbu)}] [expr {round(0.54 * $dbu)}]]

set changed_set {}
foreach inst $changed {
    dict set changed_set $inst 1
}
set kept {}
foreach inst [$block getInsts] {
    if {![dict exists $changed_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend kept $inst
    }
}
foreach inst $kept {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

incr removed_fill [clear_fill $changed 0 0]
set fill_before [llength [$block getInsts]]
filler_placement -prefix revision_fill_ $::env(FILL_CELLS)
set added_fill [expr {[llength [$block getInsts]] - $fill_before}]
check_placement -verbose

# --------------------------------------------------------------------------
# Counts
# --------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
foreach inst $changed {
    if {[info exists before([$inst getName])]} {
        incr resized
    } else {
        incr added
    }
}
set start [array size before]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) ne [$inst getLocation]} {
        incr moved
        if {![dict exists $changed_set $inst]} {
            lappend changed $inst
        }
    }
}
set fill_start 0
foreach name [array names before_master] {
    if {[string match FILLER* $before_master($name)] || [string match DECAP* $before_master($name)]} {
        incr fill_start
    }
}
set removed 0
foreach name [array names before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts [format "REVISION cells: %d added, %d removed, %d resized, %d VT swaps in place, %d moved; fillers %d removed, %d added" \
          $added [expr {$removed - $removed_fill}] $resized $swapped $moved $removed_fill $added_fill]
puts [format "REVISION %.2f%% of %d instances added or moved, %.2f%% with fillers; %.2f%% of %d without fill" \
          [expr {100.0 * ($added + $moved) / $start}] $start \
          [expr {100.0 * ($added + $moved + $added_fill) / $start}] \
          [expr {100.0 * ($added + $moved) / ($start - $fill_start)}] [expr {$start - $fill_start}]]

# --------------------------------------------------------------------------
# Wires of the touched nets
# --------------------------------------------------------------------------

array unset touched
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            set touched([$net getName]) $net
        }
    }
}
foreach {name y} $moved_ports {
    set net [[$block findBTerm $name] getNet]
    set touched([$net getName]) $net
}
set destroyed 0
foreach {name net} [array get touched] {
    if {[$net isDoNotTouch]} {
        error "clock net $name is touched"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "REVISION [array size touched] nets touched, $destroyed wires destroyed"

global_route -end_incremental -congestion_report_file $reports/6_revision_congestion.rpt
source $flow_dir/global_connect.tcl

# Legalization moved new cells, whose nets the timer estimated again
lassign [read_base_extraction] rewired estimated
puts "REVISION final view: base's extraction and $estimated estimated nets ($rewired of them rewired)"
revision_report estimate

# --------------------------------------------------------------------------
# Database
# --------------------------------------------------------------------------

foreach net [dict keys $clock_nets] {
    $net setDoNotTouch 0
}
foreach inst [dict keys $clock_cells] {
    $inst setDoNotTouch 0
}
write_sdc -no_timestamp $results/6_revision.sdc
write_db $results/6_revision.odb
