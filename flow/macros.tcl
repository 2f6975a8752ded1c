# ==========================================================================
# macros.tcl
# SRAM macro placement in the data-flow zones
# ==========================================================================

# The flow sources hooks inside a procedure
global core_left core_bottom core_right core_top scale macro mouth

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# Zone edges of the 525 um trial core, scaled to this core
set scale [expr {($core_right - $core_left) / 525.0}]
proc zone_x {x} {
    return [expr {$::core_left + $x * $::scale}]
}

# Macros by master and wrapper instance. The wrapper is named u_lb3, or
# u_bank (u_cand, u_tin, u_tout) in bank 3 of a generate loop. The master
# gives the role, except for the 64x256 banks, which the wrapper names.
set roles {
    fakeram_256x128 lb
    fakeram_256x64  src
    fakeram7_128x64 base
}
set counts {lb 8 cand 4 tin 2 tout 2 src 2 base 2}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {(?:u_([a-z]+?)([0-9]+)|\[([0-9]+)\]\.u_([a-z]+))/[^/]+$} $name -> \
            named_role named_index bank bank_role]} {
        error "macro $name ($master) has no wrapper instance"
    }
    set wrapper [expr {$named_role ne "" ? $named_role : $bank_role}]
    set index   [expr {$named_role ne "" ? $named_index : $bank}]
    if {[dict exists $roles $master]} {
        set role [dict get $roles $master]
    } elseif {$master eq "fakeram7_64x256" && $wrapper in {cand tin tout}} {
        set role $wrapper
    } else {
        error "macro $name ($master) has no placement role"
    }
    if {[info exists macro($role$index)]} {
        error "macros [$macro($role$index) getName] and $name both take $role$index"
    }
    set macro($role$index) $inst
}
foreach {role count} $counts {
    for {set index 0} {$index < $count} {incr index} {
        if {![info exists macro($role$index)]} {
            error "macro u_$role$index not found"
        }
    }
}
if {[array size macro] != 20} {
    error "expected 20 macros, found [array size macro]"
}

# Pin access and hold buffers. Every pin is on the M4 west edge of the
# master, so pairs face each other (MY, then R0) across a channel and the
# backs of neighbouring pairs abut. A 10 um channel keeps 6 um of rows
# inside the 2 um row halos, room for about 5,000 BUFx2 beside an LB pair
# against the 2 x 139 x 5 hold buffers that its inputs may need.
set channel 10.0
set mouth   12.0

# Row of face-to-face pairs from x along one core edge
proc place_row {names x edge channel} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set position 0
    foreach name $names {
        set inst   $::macro($name)
        set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        if {$edge eq "north"} {
            set y [expr {$::core_top - $height}]
        } else {
            set y $::core_bottom
        }
        set orient [expr {$position % 2 == 0 ? "MY" : "R0"}]

        # place_macro puts the pins on the M4 tracks, which may lift a
        # north macro past the core edge by part of a track
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        if {[[$inst getBBox] yMax] > round($::core_top * $dbu)} {
            $inst setPlacementStatus PLACED
            lassign [$inst getLocation] location_x location_y
            $inst setLocation $location_x [expr {$location_y - round(0.048 * $dbu)}]
        }
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        set x [expr {double([$box xMax]) / $dbu}]

        # Channel in front of the pins, soft-blocked away from its mouth
        if {$orient eq "MY"} {
            set depth [expr {$height - $::mouth}]
            if {$edge eq "north"} {
                set y0 [expr {$::core_top - $depth}]
                set y1 $::core_top
            } else {
                set y0 $::core_bottom
                set y1 [expr {$::core_bottom + $depth}]
            }
            set blockage [odb::dbBlockage_create $block \
                [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round(($x + $channel) * $dbu)}] [expr {round($y1 * $dbu)}]]
            $blockage setSoft
            set x [expr {$x + $channel}]
        }
        incr position
    }
    return $x
}

# Input zone, north: source delay and base FIFO
set input_width [expr {4 * 16.72 + 2 * $channel}]
set input_left  [expr {[zone_x 40] + ([zone_x 150] - [zone_x 40] - $input_width) / 2}]
place_row {src0 src1 base0 base1} $input_left north $channel

# South edge, line buffer zone. An LB and a north macro together are taller
# than the core, so the LB row must end before the east zone, and its
# channels narrow to fit. The row ends at the zone edge, so that LB7 backs
# onto CAND0 without a sliver between them.
set lb_channel [expr {min($channel, ([zone_x 330] - [zone_x 150] - 8 * 16.72) / 4)}]
if {$lb_channel < 6.0} {
    error "line buffer channels of [format %.2f $lb_channel] um are too narrow"
}
set lb_left [expr {[zone_x 330] - 8 * 16.72 - 4 * $lb_channel}]
set lb_end  [place_row {lb0 lb1 lb2 lb3 lb4 lb5 lb6 lb7} $lb_left south $lb_channel]

# South edge, candidate buffer in the east zone
set south_end [place_row {cand0 cand1 cand2 cand3} $lb_end south $channel]

# East zone, north: temporal staging, then the updated tiles at the east end
set north_end [place_row {tin0 tin1 tout0 tout1} [zone_x 330] north $channel]

foreach {name end} [list south $south_end north $north_end] {
    if {$end > $core_right - 20.0} {
        error "$name macro row ends at $end um, less than 20 um from the east edge"
    }
}

# Figures
foreach name [lsort [array names macro]] {
    set inst $macro($name)
    set box  [$inst getBBox]
    puts [format "MACRO %-6s %-16s %-3s %9.3f %9.3f  %s" $name [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [$inst getName]]
}
puts [format "MACRO channels %.2f um, LB channels %.2f um" $channel $lb_channel]
puts [format "MACRO row ends: LB %.1f um, south %.1f um, north %.1f um, core right %.1f um" \
    $lb_end $south_end $north_end $core_right]
