#======================================================================
# power_sources.tcl
# Bump landing points on the M9 supply straps
#======================================================================

# Run from the repository root:
#   CHECK_DB=PATH openroad -no_init -exit scripts/power_sources.tcl
# Prints the power.sources lines of signoff/geoduck_res.toml. The top
# level lands one bump of each rail every 50 um in both directions, on
# the nearest M9 strap of that rail.

set pitch 50.0

if {![info exists ::env(CHECK_DB)] || [catch {read_db $::env(CHECK_DB)} message]} {
    puts "FAIL  power sources: no readable database in CHECK_DB"
    exit 1
}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        puts "FAIL  power sources: no net $rail"
        exit 1
    }

    # M9 strap centre lines of the rail
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $straps] == 0} {
        puts "FAIL  power sources: $rail has no M9 strap"
        exit 1
    }

    # A landing point every pitch, moved onto the nearest strap
    set points {}
    set x_count [expr {max(1, round(([$die xMax] - [$die xMin]) / ($pitch * $dbu)))}]
    set y_count [expr {max(1, round(([$die yMax] - [$die yMin]) / ($pitch * $dbu)))}]
    set x_step [expr {double([$die xMax] - [$die xMin]) / $x_count}]
    set y_step [expr {double([$die yMax] - [$die yMin]) / $y_count}]
    for {set i 0} {$i < $x_count} {incr i} {
        for {set j 0} {$j < $y_count} {incr j} {
            set x [expr {[$die xMin] + ($i + 0.5) * $x_step}]
            set y [expr {[$die yMin] + ($j + 0.5) * $y_step}]
            set best ""
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set px [expr {min(max($x, $x0), $x1)}]
                set py [expr {min(max($y, $y0), $y1)}]
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $x0 $y0 $x1 $y1]
                }
            }
            lassign $best distance cx cy x0 y0 x1 y1
            if {$x1 - $x0 > $y1 - $y0} {
                set point [list [expr {$x / $dbu}] [expr {$cy / $dbu}]]
            } else {
                set point [list [expr {$cx / $dbu}] [expr {$y / $dbu}]]
            }
            lappend points [format {["M9", %.3f, %.3f]} {*}$point]
        }
    }
    puts "sources.$rail = \[[join $points {, }]\]"
}
