# ==========================================================================
# floorplan.tcl
# Fixed die and core outline
# ==========================================================================

# Synthesized area, with every flop counted as the scan flop that replaces
# it in this stage
set cell_area  0.0
set macro_area 0.0
set cell_count 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Fixed outline: a 4:1 die, sized at RTL freeze for 52% utilization of the
# synthesized cells and macros. The die is 4.16 um wider and taller than the
# core for the rings of the pins.
set core_width  559.440
set core_height 136.620
set margin      2.160
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Figures
set final_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "FLOORPLAN standard cells        [format %8d $cell_count]"
puts "FLOORPLAN cell area um2         [format %10.1f $cell_area]"
puts "FLOORPLAN macro area um2        [format %10.1f $macro_area]"
puts "FLOORPLAN core um               [format %.3f $core_width] x [format %.3f $core_height]"
puts "FLOORPLAN die um                [format %.3f $die_width] x [format %.3f $die_height]"
puts "FLOORPLAN utilization percent   [format %6.2f $final_utilization]"

# A netlist that moved far from the planned 52% calls for a new outline
if {abs($final_utilization - $::env(GEODUCK_UTILIZATION)) > 2.0} {
    error "synthesized utilization [format %.2f $final_utilization]% is more than 2 points from $::env(GEODUCK_UTILIZATION)%"
}
