# ==========================================================================
# eco_route.tcl
# Routing of the nets that the timing ECO changed
# ==========================================================================

set eco_db $::env(RESULTS_DIR)/6_eco_placed.odb
source [file join [file dirname [info script]] eco_timing.tcl]

# --------------------------------------------------------------------------
# Nets to route
# --------------------------------------------------------------------------

# Every signal net that eco.tcl left without wires is routed. A cell all
# of whose signal nets are open is new or changed, and every other net
# with a wire on M1 to M3 over it is routed as well, so that its pins can
# be reached. Clock nets are never released.
set release_layers {M1 V1 M2 V2 M3}
set halo   [expr {round(0.25 * $dbu)}]
set bucket [expr {5 * $dbu}]

# Overlap tests against boxes filed in 5 um buckets
proc eco_mark {zones x1 y1 x2 y2} {
    upvar #0 $zones zone
    set size $::bucket
    for {set i [expr {$x1 / $size}]} {$i <= $x2 / $size} {incr i} {
        for {set j [expr {$y1 / $size}]} {$j <= $y2 / $size} {incr j} {
            lappend zone($i,$j) [list $x1 $y1 $x2 $y2]
        }
    }
}

proc eco_touches {zones x1 y1 x2 y2} {
    upvar #0 $zones zone
    set size $::bucket
    for {set i [expr {$x1 / $size}]} {$i <= $x2 / $size} {incr i} {
        for {set j [expr {$y1 / $size}]} {$j <= $y2 / $size} {incr j} {
            if {![info exists zone($i,$j)]} {
                continue
            }
            foreach box $zone($i,$j) {
                lassign $box a1 b1 a2 b2
                if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc eco_open {net} {
    expr {$net ne "NULL" && ![$net isSpecial]
          && [$net getSigType] ni {POWER GROUND}
          && [$net getWire] eq "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}
}

array unset open_net
array unset near
array unset zone
array unset seen
set changed_cells 0
foreach net [$block getNets] {
    if {![eco_open $net]} {
        continue
    }
    set open_net([$net getName]) 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[info exists seen($inst)]} {
            continue
        }
        set seen($inst) 1
        set changed 1
        foreach pin [$inst getITerms] {
            set other [$pin getNet]
            if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && ![eco_open $other]} {
                set changed 0
                break
            }
        }
        if {!$changed} {
            continue
        }
        incr changed_cells
        set box [$inst getBBox]
        eco_mark near [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}
array unset seen

# --------------------------------------------------------------------------
# Other nets held as special wiring
# --------------------------------------------------------------------------

# The router routes every net that has guides again, and keeps the old
# wires beside the new ones (run 11 reached 38 GB and 1.2 million markers
# at 40% of the first pass). Each held net is made special for the router
# instead, and its wire is detached and put back afterwards. Its guides
# are dropped, because the router stops on the guides of a special net
# (DRT-0218). Its cell pins are disconnected meanwhile, because the router
# crashes when it writes the access points of pins on a special net.
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set walk  [odb::dbWirePathItr]
set kept     {}
set released 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set shapes {}
    set hit 0
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x1 y1
                set box [list $x1 $y1 $x1 $y1]
                lappend shapes $via [list $x1 $y1] $box
                set layer [[$via getBottomLayer] getName]
            } else {
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                lappend shapes [$shape getTechLayer] $box $box
                set layer [[$shape getTechLayer] getName]
            }
            if {!$hit && $layer in $release_layers} {
                set hit [eco_touches near {*}$box]
            }
        }
    }
    if {$hit && [$net getSigType] ne "CLOCK"} {
        odb::dbWire_destroy $wire
        set open_net([$net getName]) 1
        incr released
        continue
    }
    lappend kept $net $wire $shapes
}

# Only the shapes within 2 um of the guides of a routed net are given to
# the router, to save memory. Held over the whole die, they took it to
# 12 GB at 10% of its first pass.
set margin [expr {round(2.0 * $dbu)}]
foreach name [array names open_net] {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        eco_mark zone [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
}

set held {}
set held_shapes 0
set dropped_shapes 0
foreach {net wire shapes} $kept {
    set special [odb::dbSWire_create $net ROUTED]
    foreach {object xy box} $shapes {
        if {[eco_touches zone {*}$box]} {
            odb::dbSBox_create $special $object {*}$xy NONE
            incr held_shapes
        } else {
            incr dropped_shapes
        }
    }
    set terms [$net getITerms]
    foreach term $terms {
        $term disconnect
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $special $wire $terms
}
unset kept
puts "ECO route: [array size open_net] nets to route ($released released near\
    $changed_cells changed cells), [expr {[llength $held] / 4}] nets held\
    with $held_shapes shapes near the routes and $dropped_shapes left out"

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
detailed_route -output_drc $eco_reports/6_eco_route_drc.rpt -verbose 1 {*}$route_args

# Held nets back
foreach {net special wire terms} $held {
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
    foreach term $terms {
        $term connect $net
    }
}

set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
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

eco_timing $eco_spef
eco_report after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
