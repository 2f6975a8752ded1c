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
# Wire ends on worker boundaries
# --------------------------------------------------------------------------

# The router works in boxes cut on gcell lines, and a box that takes up a
# routed net finds the net's pins from the wire ends inside it. A wire end
# on a gcell line, over a pin of its own net whose access point lies across
# that line, leaves the box on the end's side with no access point for the
# pin. Both pins of run 24's stop (DRT-1231 in the second pass, on nets
# that no edit had touched) had such an end, on lines of that pass. Nets
# with one lose their wires and are routed again with the open nets. The
# database holds the preferred access points of the last pin access, and
# none for macro pins, which are not judged. GEODUCK_ECO_BOUNDARY_CHECK = 0
# leaves them routed, for trials.
set grid [$block getGCellGrid]
array unset gcell_line
foreach x [$grid getGridX] {
    set gcell_line(x,$x) 1
}
foreach y [$grid getGridY] {
    set gcell_line(y,$y) 1
}

# Pin shapes and access points in block coordinates
proc eco_place {inst x y} {
    set master [$inst getMaster]
    lassign [$inst getLocation] left bottom
    switch [$inst getOrient] {
        R0      { list [expr {$left + $x}] [expr {$bottom + $y}] }
        MX      { list [expr {$left + $x}] [expr {$bottom + [$master getHeight] - $y}] }
        MY      { list [expr {$left + [$master getWidth] - $x}] [expr {$bottom + $y}] }
        R180    { list [expr {$left + [$master getWidth] - $x}] [expr {$bottom + [$master getHeight] - $y}] }
        default { error "ECO route: [$inst getName] has orientation [$inst getOrient]" }
    }
}

proc eco_pin_shapes {iterm layer} {
    set inst [$iterm getInst]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} {
                continue
            }
            lassign [eco_place $inst [$box xMin] [$box yMin]] x0 y0
            lassign [eco_place $inst [$box xMax] [$box yMax]] x1 y1
            lappend shapes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                                 [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
    }
    return $shapes
}

# Ends of every segment and via: layer, point, and the direction of the
# segment from the end (0 0 for a via)
set eco_decoder [odb::dbWireDecoder]
proc eco_wire_ends {wire} {
    set decoder $::eco_decoder
    $decoder begin $wire
    set ends {}
    set layer NULL
    set last {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set last {}
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {[llength $last] && $last ne [list $x $y]} {
                lassign $last x0 y0
                set dx [expr {$x > $x0 ? 1 : ($x < $x0 ? -1 : 0)}]
                set dy [expr {$y > $y0 ? 1 : ($y < $y0 ? -1 : 0)}]
                lappend ends [list $layer $x0 $y0 $dx $dy] [list $layer $x $y [expr {-$dx}] [expr {-$dy}]]
            }
            set last [list $x $y]
        } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [$via getBottomLayer]
            set top [$via getTopLayer]
            lassign $last x y
            lappend ends [list $bottom $x $y 0 0] [list $top $x $y 0 0]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    return $ends
}

# An access point serves the end when it lies on the line or on the end's
# side of it. A via or a segment along the line needs one on the line.
proc eco_served {iterm axis place side} {
    lassign [[$iterm getInst] getLocation] left bottom
    foreach access [$iterm getPrefAccessPoints] {
        lassign [$access getPoint] x y
        set at [expr {$axis eq "x" ? $left + $x : $bottom + $y}]
        if {($side >= 0 && $at >= $place && ($side > 0 || $at == $place))
            || ($side < 0 && $at <= $place)} {
            return 1
        }
    }
    return 0
}

set blind {}
set checked 0
if {![info exists ::env(GEODUCK_ECO_BOUNDARY_CHECK)] || $::env(GEODUCK_ECO_BOUNDARY_CHECK)} {
    foreach net [$block getNets] {
        if {![eco_signal_net $net] || [$net getWire] eq "NULL"} {
            continue
        }
        incr checked
        set pin ""
        foreach end [eco_wire_ends [$net getWire]] {
            lassign $end layer x y dx dy
            set half [expr {[$layer getMinWidth] / 2}]
            foreach {axis place side} [list x $x $dx y $y $dy] {
                if {![info exists gcell_line($axis,$place)]} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                        continue
                    }
                    foreach shape [eco_pin_shapes $iterm $layer] {
                        lassign $shape x0 y0 x1 y1
                        if {$x < $x0 - $half || $x > $x1 + $half || $y < $y0 - $half || $y > $y1 + $half} {
                            continue
                        }
                        if {[eco_served $iterm $axis $place $side]} {
                            continue
                        }
                        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                        set access [expr {[llength [$iterm getPrefAccessPoints]]
                                          ? "its access point lies across it" : "no access point stored"}]
                        puts [format "ECO route: %s ends on the gcell line %s = %.3f over %s, %s" \
                                  [$net getName] $axis [expr {double($place) / $dbu}] $pin $access]
                    }
                }
            }
        }
        if {$pin ne ""} {
            lappend blind $net
        }
    }
    foreach net $blind {
        if {![llength [$net getGuides]]} {
            error "ECO route: [$net getName] has no guides to be routed again"
        }
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO route: $checked routed nets checked, [llength $blind] with wire ends on worker boundaries lose their wires"
} else {
    puts "ECO route: wire ends on worker boundaries not checked (GEODUCK_ECO_BOUNDARY_CHECK = 0)"
}

# --------------------------------------------------------------------------
# Pins of an earlier attempt
# --------------------------------------------------------------------------

# Nets on the pins that an earlier attempt of this build stopped on with
# DRT-1231 (eco_step.tcl) lose their wires as well
set rerouted 0
set found_file $::env(RESULTS_DIR)/6_eco_reroute_found.txt
if {[file exists $found_file]} {
    set file [open $found_file]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} {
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
puts "ECO route: $rerouted nets on pins of earlier attempts lose their wires"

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

puts "ECO route: detailed_route arguments: $route_args"
if {[info exists ::env(GEODUCK_ECO_ROUTE_DRY_RUN)] && $::env(GEODUCK_ECO_ROUTE_DRY_RUN)} {
    puts "ECO route: dry run, stopped before detailed routing"
    exit 1
}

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
