# ==========================================================================
# floorplan.tcl
# Die and core outline from the synthesized area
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

# Core of the planned utilization and aspect ratio
set utilization [expr {$::env(GEODUCK_UTILIZATION) / 100.0}]
set aspect      $::env(GEODUCK_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]

# Height in whole row pairs, width on the common site and M4/M5 track grid
set row_pair    0.54
set x_grid      0.432
set core_height [expr {ceil($core_height / $row_pair) * $row_pair}]
set core_width  [expr {ceil($core_height * $aspect / $x_grid) * $x_grid}]

set margin      $::env(GEODUCK_CORE_MARGIN)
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
