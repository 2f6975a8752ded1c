# ==========================================================================
# revision_route.tcl
# Detailed routing of the I/O revision on the base's routed wires
# ==========================================================================

# Reads 6_revision.odb, in which revision.tcl destroyed the wires of every
# net that its edits touched and routed those nets globally again, and
# writes 6_1_fill for the flow's final report and GDS.
#
# The router runs once over the whole block, as the flow's own detailed
# route step does, with the base's wires in place: it keeps the wires that
# meet the rules and routes the open nets among them. Its first pass reads
# about 36 GB at any thread count, as the base's does (39 GB on twelve
# threads in run 21; 35.7 GB on eight in a trial on run 21's revision,
# whose first pass left 751 markers), so the revision is routed alone,
# after the base's sign-off.
#
# The route of the revision in run 21 held every other net as special
# wiring, to route only the touched nets in a few GB: the router then left
# 29 corner-spacing markers of sign-off's routing check and 14 of its DRC
# deck between the new wires and the held ones (M2 and M3), which it had
# not reported, since it does not judge new wires against special wiring
# as it does against routed nets.

source $::env(SCRIPTS_DIR)/util.tcl

# A thread count of its own, so that the route repeats whatever NUM_CORES
# the flow runs with
set_thread_count $::env(GEODUCK_REVISION_THREADS)

set results $::env(RESULTS_DIR)
read_db $results/6_revision.odb
set block [ord::get_db_block]

proc signal_net {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
          && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}
}

# --------------------------------------------------------------------------
# Open nets
# --------------------------------------------------------------------------

set open 0
set without_guides {}
foreach net [$block getNets] {
    if {![signal_net $net] || [$net getWire] ne "NULL"} {
        continue
    }
    incr open
    if {![llength [$net getGuides]]} {
        lappend without_guides [$net getName]
    }
}
if {[llength $without_guides]} {
    error "REVISION route: [llength $without_guides] open nets have no guides: [lrange $without_guides 0 9]"
}
puts "REVISION route: $open open nets"

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

# The fillers are removed for routing, as in the flow, where fill follows
# the detailed route, and placed again once every net is routed.
set removed_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
puts "REVISION route: $removed_fill fillers removed"

# Arguments as in the flow's detail_route.tcl. This OpenROAD refuses
# -bottom_routing_layer and -top_routing_layer (DRT-0509, DRT-0510), so the
# layers are set beforehand.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set report $::env(REPORTS_DIR)/6_revision_route_drc.rpt
set start [clock seconds]
detailed_route -output_drc $report -verbose 1 {*}$route_args
puts "REVISION route: detailed route took [expr {[clock seconds] - $start}] s"

# The router's own markers at its end
set markers 0
if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $file
}
puts "REVISION route: $markers markers left by the router"

# --------------------------------------------------------------------------
# Fill and result
# --------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    error "REVISION route: $unrouted nets without wires"
}

filler_placement -prefix revision_fill_ $::env(FILL_CELLS)
source [file join [file dirname [info script]] .. flow global_connect.tcl]
check_placement -verbose

# The flow's final report and GDS steps read 6_1_fill
write_db $results/6_1_fill.odb
file copy -force $results/6_revision.sdc $results/6_1_fill.sdc
puts "REVISION route: every net routed"
