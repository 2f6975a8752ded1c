# ==========================================================================
# eco_route.tcl
# Detailed route of the timing ECO over the routed wires
# ==========================================================================

# eco.tcl destroyed the wires of every net that its edits touched and
# routed those nets globally again. The router runs once over the whole
# block with the other wires in place, as for the I/O revision
# (eco/revision_route.tcl): it keeps the wires that meet the rules and
# routes the open nets among them. Holding the other nets as special wiring
# instead left 43,788 markers of the sign-off deck on run 21, since the
# router does not judge new wires against special wiring.

set eco_db $::env(RESULTS_DIR)/6_eco_placed.odb
source [file join [file dirname [info script]] eco_timing.tcl]

proc eco_signal_net {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
          && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}
}

# --------------------------------------------------------------------------
# Open nets
# --------------------------------------------------------------------------

set open 0
set without_guides {}
foreach net [$block getNets] {
    if {![eco_signal_net $net] || [$net getWire] ne "NULL"} {
        continue
    }
    incr open
    if {![llength [$net getGuides]]} {
        lappend without_guides [$net getName]
    }
}
if {[llength $without_guides]} {
    error "ECO route: [llength $without_guides] open nets have no guides: [lrange $without_guides 0 9]"
}
puts "ECO route: $open open nets"

# --------------------------------------------------------------------------
# Pins without access
# --------------------------------------------------------------------------

# The router stops with DRT-1231 on a routed pin that it leaves without an
# access point, on nets that no edit touched, after its second pass (run
# 24, at 1,847 s), and pin access run ahead of it finds none of them. The
# nets on the pins listed in eco_reroute.txt, and on those that an earlier
# attempt of this build stopped on (eco_step.tcl), lose their wires and are
# routed again.
set reroute_files [list [file join [file dirname [info script]] eco_reroute.txt]]
if {[file exists $::env(RESULTS_DIR)/6_eco_reroute_found.txt]} {
    lappend reroute_files $::env(RESULTS_DIR)/6_eco_reroute_found.txt
}
set rerouted 0
foreach reroute_file $reroute_files {
    set file [open $reroute_file]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set slash [string last / $line]
        set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "ECO route: no instance for pin $line"
        }
        set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "ECO route: pin $line has no net"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
            puts "ECO route: [$net getName] on $line loses its wire"
        }
    }
}
puts "ECO route: $rerouted nets of the reroute lists lose their wires"

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

# Arguments as in the flow's detail_route.tcl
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

set report $eco_reports/6_eco_route_drc.rpt
set start [clock seconds]
detailed_route -output_drc $report -verbose 1 {*}$route_args
puts "ECO route: detailed route took [expr {[clock seconds] - $start}] s"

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
puts "ECO route: $markers markers left by the router"

set unrouted {}
foreach net [$block getNets] {
    if {[eco_signal_net $net] && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "ECO route: [llength $unrouted] nets without wires: [lrange $unrouted 0 19]"
}

# --------------------------------------------------------------------------
# Fill, timing
# --------------------------------------------------------------------------

filler_placement $::env(GEODUCK_ECO_FILL_CELLS)
source [file join [file dirname [info script]] global_connect.tcl]
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Timing after the route, in a session of its own (eco_after.tcl)
