# ==========================================================================
# route_pre.tcl
# Routing resource reserved ahead of global routing
# ==========================================================================

# With the platform's 0.25 on every layer, run 08 left 36,240 markers after
# the first detailed-routing pass, mostly end-of-line and short markers on
# M2 and M3, where the cell pins are reached. More of M2 and M3 is kept
# back here for pin access, and the placer does not see it.
#
# Run 18 ended global routing with four overflowing gcells, one track each,
# at the edges of TIN0 and TIN1, where the staging port's read data leaves
# the macros' pins and crosses TIN0 on M6. M4 to M7 were 6% to 22% used
# over the whole core, so they keep back 0.15 instead of the platform's
# 0.25, which adds one M6 track to each of those gcells.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# --------------------------------------------------------------------------
# Legalizer reach during the repairs of the global-route step
# --------------------------------------------------------------------------

# repair_design buffers a long wire at points on its route, which can lie
# over a macro or in a channel between macros. The legalizer's search
# reaches 500 sites and 100 rows, 27 um each way, while the macro blocks of
# the east half are up to 66.5 um wide (CAND1 with CAND2, TIN1 with TOUT0)
# with 10 um channels between them: in run 17 one such buffer
# (u_back/u_candidates/wire29027) stood at (427.2, 138.8) over TIN1 and
# TOUT0, about 30 um from a free site, and the step stopped (DPL-0036). Each legalization of this step reaches 60 um, past
# the middle of any macro block, and lists first the movable cells that
# stand over a macro.
set ::geoduck_dpl_reach_um 60

proc geoduck_cells_over_macros {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set over {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]
            || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                lappend over $inst
                break
            }
        }
    }
    return $over
}

if {[info procs ::geoduck_stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::geoduck_stock_detailed_placement
    proc ::detailed_placement {args} {
        set over [geoduck_cells_over_macros]
        set dbu [[ord::get_db_block] getDefUnits]
        puts "Cells over macros before legalization: [llength $over]"
        foreach inst [lrange $over 0 19] {
            lassign [$inst getLocation] x y
            puts [format "  %s %s at (%.2f, %.2f)" [$inst getName] \
                [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
                [expr {double($y) / $dbu}]]
        }
        if {[lsearch -exact $args -max_displacement] < 0} {
            set reach $::geoduck_dpl_reach_um
            lappend args -max_displacement [list $reach $reach]
        }
        ::geoduck_stock_detailed_placement {*}$args
    }
}
