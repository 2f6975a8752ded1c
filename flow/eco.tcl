# ==========================================================================
# eco.tcl
# Timing ECO on the routed database: port buffers, hold and setup
# ==========================================================================

# Runs in a session of its own from eco_step.tcl, after the density fill
# step has copied 5_route.odb (with fill cells) to 6_1_fill.odb. The step's
# own session holds the routed SDC, whose port budgets were referred to the
# tree before extraction. eco_route.tcl routes the changed nets in a second
# session, which starts without the parasitics of this one.
#
# GEODUCK_ECO_DRY_RUN = 1 stops the step after the edits and the global
# route, for trials.

set eco_db $::env(RESULTS_DIR)/5_route.odb
source [file join [file dirname [info script]] eco_timing.tcl]

eco_timing $eco_spef
eco_report before

# Hold left on port inputs: a delay cell behind a port's buffer, in rounds
source [file join [file dirname [info script]] port_hold.tcl]
source [file join [file dirname [info script]] endpoint_hold.tcl]
proc eco_port_hold {label hold_left rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        if {![port_hold_round eco_$label$round $hold_left]} {
            break
        }
    }
}

# --------------------------------------------------------------------------
# Cells before the edits
# --------------------------------------------------------------------------

remove_fillers
array unset eco_before
array unset eco_master
foreach inst [$block getInsts] {
    set eco_before([$inst getName]) [$inst getLocation]
    set eco_master([$inst getName]) [[$inst getMaster] getName]
}

# Nets that the edits change are routed globally again from here on, with
# the flow's layers and resource
source [file join [file dirname [info script]] route_pre.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Port inputs first, on the extracted wires alone. Once the source below
# is set, the repairs time every net from its placement, not only the
# changed ones: scan_in[0] to u_front/u_l1_output/entry[209] SI read
# -0.8 ps extracted before the ECO, at least +3.7 ps in the repair, and
# -2.0 ps after the ECO's route, where a placement estimate reads +16.3 ps
# (run 21). One round, since the new nets have no parasitics yet. Edits
# made before the incremental global route starts get no guides and stay
# unrouted (run 21: 2 nets without wires).
eco_port_hold extracted_ 5 1

# Register and macro inputs next, on the extracted wires as well. On run 24
# five SRAM data inputs (wd_in) read up to -1.9 ps at FF after the flow's
# 10 ps margin at global route. Each endpoint under the margin gets a delay
# cell before its pin, where setup leaves room for it.
set eco_hold_delays [endpoint_hold_round eco $::env(GEODUCK_ECO_ENDPOINT_HOLD_MARGIN) 40]
puts "ECO $eco_hold_delays endpoint hold delays"

# Nets that the repair changes are estimated from their placement. With
# the global route as the source, insert_buffer stops in the detailed
# placer (SIGFPE in pointOffMacro).
est::set_parasitics_src placement

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# A port whose net reaches a cell other than a buffer gets a buffer of its
# own next to the pin. Scan ports are stitched straight to the chains.
set port_buffer BUFx4f_ASAP7_75t_R
set added_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    if {[$bterm getSigType] eq "CLOCK"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set name [$bterm getName]
    set box  [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    if {[$bterm getIoType] eq "INPUT"} {
        set loads {}
        foreach iterm [$net getITerms] {
            lappend loads [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        }
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -load_pins $loads -location [list $x $y] \
            -buffer_name eco_port_$safe -net_name eco_port_$safe
    } else {
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name eco_port_$safe -net_name eco_port_$safe
    }
    puts "ECO port buffer on $name"
    incr added_ports
}
puts "ECO $added_ports port buffers"

# --------------------------------------------------------------------------
# Slew and capacitance
# --------------------------------------------------------------------------

# Nets that the extracted wires take over the limit. The scan enable's
# case is lifted, so that its tree is judged too, although it meets the
# limit by construction (flow/scan_enable_tree.tcl). The margin, in
# percent, leaves room for the routed wires of the new cells.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(GEODUCK_ECO_SLEW_MARGIN) \
    -cap_margin $::env(GEODUCK_ECO_SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] clock_procs.tcl]
set eco_enable_cells 0
foreach inst [scan_enable_cells $block] {
    if {![info exists eco_before([$inst getName])]} {
        incr eco_enable_cells
    }
}
puts "ECO $eco_enable_cells cells added on the scan-enable tree"

# A slew buffer takes the far loads off a flop's output, which then drives
# its scan neighbour faster: on run 30 the SI of low_half_q[13] went from
# +46.7 ps extracted before the ECO to -9.0 ps after it at FF. The
# endpoints are therefore judged once more, by placement estimates for the
# changed nets.
set eco_late_delays [endpoint_hold_round eco_slew $::env(GEODUCK_ECO_ENDPOINT_HOLD_MARGIN) 40]
puts "ECO $eco_late_delays endpoint hold delays after the slew repair"

# The repairs of the flow's timing are not run here: they would time every
# net from its placement, which on run 21 read 16 ps better than the
# extraction on the one hold miss, and setup meets at every corner.
eco_report repaired

# --------------------------------------------------------------------------
# Legalize only what changed
# --------------------------------------------------------------------------

set changed {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists eco_before($name)] || $eco_master($name) ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists eco_before($name)] && $eco_before($name) ne [$inst getLocation]} {
        incr moved
        if {[lsearch -exact $changed $inst] < 0} {
            lappend changed $inst
        }
    }
}
set new 0
foreach inst $changed {
    if {![info exists eco_before([$inst getName])]} {
        incr new
    }
}
puts "ECO [llength $changed] cells changed: $new new, $moved moved"

# Nets on the pins of changed cells lose their wires
array unset touched

foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set touched([$net getName]) $net
    }
}
set rerouted 0
foreach {name net} [array get touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO [array size touched] nets touched, $rerouted wires destroyed"

global_route -end_incremental
source [file join [file dirname [info script]] global_connect.tcl]

if {[info exists ::env(GEODUCK_ECO_DRY_RUN)] && $::env(GEODUCK_ECO_DRY_RUN)} {
    eco_report estimate
    write_db $::env(RESULTS_DIR)/6_eco_dry.odb
    exit 1
}
write_db $::env(RESULTS_DIR)/6_eco_placed.odb
