# ==========================================================================
# revision_window.tcl
# One window of the routing of the revision's open nets
# ==========================================================================

# Reads REVISION_ROUTE_IN and writes REVISION_ROUTE_OUT. The window starts
# at the westmost open net and is REVISION_WINDOW_UM wide, or as wide as
# that net needs. Its open nets and their neighbours are routed, and every
# other net is held as special wiring, as in flow/eco_route.tcl. Once no
# net is open, the session writes 6_1_fill for the final report instead.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(REVISION_ROUTE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc open_net {net} {
    expr {$net ne "NULL" && ![$net isSpecial]
          && [$net getSigType] ni {POWER GROUND}
          && [$net getWire] eq "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}
}

# Bounding box of a net's guides, empty without guides
proc guide_span {net} {
    set guides [$net getGuides]
    if {![llength $guides]} {
        return {}
    }
    set box [[lindex $guides 0] getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach guide $guides {
        set box [$guide getBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# --------------------------------------------------------------------------
# Open nets
# --------------------------------------------------------------------------

set open {}
set without_guides {}
foreach net [$block getNets] {
    if {![open_net $net]} {
        continue
    }
    set span [guide_span $net]
    if {![llength $span]} {
        lappend without_guides [$net getName]
        continue
    }
    lappend open [list $net {*}$span]
}
if {[llength $without_guides]} {
    error "REVISION route: [llength $without_guides] open nets have no guides: [lrange $without_guides 0 9]"
}

# --------------------------------------------------------------------------
# Fill out of the router's way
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
if {$removed_fill} {
    puts "REVISION route: $removed_fill fillers removed"
}

# --------------------------------------------------------------------------
# Every net routed
# --------------------------------------------------------------------------

if {![llength $open]} {
    filler_placement -prefix revision_fill_ $::env(FILL_CELLS)
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr unrouted
        }
    }
    if {$unrouted} {
        error "REVISION route: $unrouted nets without wires"
    }
    source [file join [file dirname [info script]] .. flow global_connect.tcl]
    check_placement -verbose

    # The flow's final report and GDS steps read 6_1_fill
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/6_revision.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    puts "REVISION route: every net routed"
    exit
}

# --------------------------------------------------------------------------
# Window
# --------------------------------------------------------------------------

# The router's memory follows the area of its grid, not the nets it routes:
# over the whole die its first pass took 16.8 GB at 10% for 3,464 nets,
# near the 18.2 GB of the base's full route (run 19). Each session
# therefore sees only a window of the global-route grid.
set open   [lsort -integer -index 1 $open]
set width  [expr {round($::env(REVISION_WINDOW_UM) * $dbu)}]
set margin [expr {round(5.0 * $dbu)}]
set west   [lindex $open 0 1]
set east   [expr {max($west + $width, [lindex $open 0 3])}]

array unset to_route
set in_window 0
set later {}
foreach entry $open {
    lassign $entry net x0 y0 x1 y1
    if {$x0 >= $west && $x1 <= $east} {
        set to_route([$net getName]) 1
        incr in_window
    } else {
        lappend later $net
    }
}

set grid     [$block getGCellGrid]
set lines_x  [$grid getGridX]
set lines_y  [$grid getGridY]
set origin_x [lindex $lines_x 0]
set step_x   [expr {[lindex $lines_x 1] - $origin_x}]
set count_x  [llength $lines_x]
set origin_y [lindex $lines_y 0]
set step_y   [expr {[lindex $lines_y 1] - $origin_y}]
set count_y  [llength $lines_y]
set first_cell [expr {max(0, ($west - $margin - $origin_x) / $step_x)}]
set last_cell  [expr {min($count_x - 1, ($east + $margin - $origin_x) / $step_x)}]
puts [format "REVISION route: window x %.1f to %.1f um, %d of %d open nets" \
          [expr {double($origin_x + $first_cell * $step_x) / $dbu}] \
          [expr {double($origin_x + ($last_cell + 1) * $step_x) / $dbu}] \
          $in_window [llength $open]]

# --------------------------------------------------------------------------
# Neighbours
# --------------------------------------------------------------------------

# A cell whose signal nets are all open is new or changed, and every other
# net with a wire on M1 to M3 within 0.25 um of it is routed as well, so
# that its pins can be reached, if its guides lie in the window. Clock nets
# are never released.
set release_layers {M1 V1 M2 V2 M3}
set halo   [expr {round(0.25 * $dbu)}]
set bucket [expr {5 * $dbu}]

# Overlap tests against boxes filed in 5 um buckets
proc mark {zones x1 y1 x2 y2} {
    upvar #0 $zones zone
    set size $::bucket
    for {set i [expr {$x1 / $size}]} {$i <= $x2 / $size} {incr i} {
        for {set j [expr {$y1 / $size}]} {$j <= $y2 / $size} {incr j} {
            lappend zone($i,$j) [list $x1 $y1 $x2 $y2]
        }
    }
}

proc touches {zones x1 y1 x2 y2} {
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

array unset near
array unset zone
array unset seen
set changed_cells 0
foreach name [array names to_route] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[info exists seen($inst)]} {
            continue
        }
        set seen($inst) 1
        set changed 1
        foreach pin [$inst getITerms] {
            set other [$pin getNet]
            if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && ![open_net $other]} {
                set changed 0
                break
            }
        }
        if {!$changed} {
            continue
        }
        incr changed_cells
        set box [$inst getBBox]
        mark near [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}
array unset seen

# --------------------------------------------------------------------------
# Other nets held as special wiring
# --------------------------------------------------------------------------

# The routed base carries the guides of every net, and the router routes
# again each net that has guides. Each held net is therefore made special,
# its guides are dropped (DRT-0218 otherwise) and its cell pins are
# disconnected (the router crashes on the access points of pins on a
# special net). Its wire is detached meanwhile, and wire, pins and guides
# are put back afterwards. Open nets outside the window are held the same
# way, without a wire.
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set walk  [odb::dbWirePathItr]
set kept     {}
set released 0
set kept_out 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set shapes {}
    set hit 0
    set wire_west ""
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
            if {$wire_west eq ""} {
                set wire_west [lindex $box 0]
                set wire_east [lindex $box 2]
            } else {
                set wire_west [expr {min($wire_west, [lindex $box 0])}]
                set wire_east [expr {max($wire_east, [lindex $box 2])}]
            }
            if {!$hit && $layer in $release_layers} {
                set hit [touches near {*}$box]
            }
        }
    }
    if {$hit && [$net getSigType] ne "CLOCK"} {
        set span [guide_span $net]
        if {[llength $span] && $wire_west >= $west && $wire_east <= $east
            && [lindex $span 0] >= $west && [lindex $span 2] <= $east} {
            odb::dbWire_destroy $wire
            set to_route([$net getName]) 1
            incr released
            continue
        }
        incr kept_out
    }
    lappend kept $net $wire $shapes
}

# Only the shapes within 2 um of the guides of a routed net are given to
# the router, to save memory
set reach [expr {round(2.0 * $dbu)}]
foreach name [array names to_route] {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        mark zone [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
    }
}

proc save_guides {net} {
    set saved {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend saved [list [$guide getLayer] [$guide getViaLayer] \
                           [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    return $saved
}

set held {}
set held_shapes 0
set dropped_shapes 0
foreach {net wire shapes} $kept {
    set special [odb::dbSWire_create $net ROUTED]
    foreach {object xy box} $shapes {
        if {[touches zone {*}$box]} {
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
    lappend held $net $special $wire $terms [save_guides $net]
    $net clearGuides
    $net setSpecial
}
unset kept
foreach net $later {
    set terms [$net getITerms]
    foreach term $terms {
        $term disconnect
    }
    lappend held $net NULL NULL $terms [save_guides $net]
    $net clearGuides
    $net setSpecial
}
puts "REVISION route: [array size to_route] nets to route ($in_window open, $released released near\
    $changed_cells changed cells, $kept_out neighbours outside the window),\
    [expr {[llength $held] / 5}] nets held with $held_shapes shapes near the routes\
    and $dropped_shapes left out"

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

# Arguments as in the flow's detail_route.tcl. This OpenROAD refuses
# -bottom_routing_layer and -top_routing_layer (DRT-0509, DRT-0510), so the
# layers are set beforehand. Pin access cannot be skipped: with
# -no_pin_access the router stops in its guide processing (an assertion on
# the pin access of an instance), although the database has access points.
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

$grid resetGrid
$grid addGridPatternX [expr {$origin_x + $first_cell * $step_x}] [expr {$last_cell - $first_cell + 1}] $step_x
$grid addGridPatternY $origin_y $count_y $step_y

set report [file rootname $::env(REVISION_ROUTE_OUT)]_drc.rpt
detailed_route -output_drc $report -verbose 1 {*}$route_args

$grid resetGrid
$grid addGridPatternX $origin_x $count_x $step_x
$grid addGridPatternY $origin_y $count_y $step_y

# Held nets back
foreach {net special wire terms guides} $held {
    if {$special ne "NULL"} {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
    foreach term $terms {
        $term connect $net
    }
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
}

set missed 0
foreach name [array names to_route] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        incr missed
    }
}
if {$missed} {
    error "REVISION route: $missed nets of the window without wires"
}
write_db $::env(REVISION_ROUTE_OUT)
