#======================================================================
# check_placed.tcl
# Placed database: legal macros, supplies, placement
#======================================================================
# Usage: CHECK_DB=build/geoduck_res/placed.odb openroad -no_init -exit scripts/check_placed.tcl

set failures 0

proc result {status item text} {
    global failures
    puts [format "%-5s %-16s %s" $status $item $text]
    if {$status ne "PASS"} {
        incr failures
    }
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    result FAIL database "no database given or found"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

#----------------------------------------------------------------------
# Macros
#----------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "$name not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "$name outside the die"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
        lappend bad "$name off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
            && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $macros] != 20} {
    lappend bad "[llength $macros] macros, 20 expected"
}
result [expr {[llength $bad] ? "FAIL" : "PASS"}] macros \
    "[llength $macros] macros[expr {[llength $bad] ? ": [join [lrange $bad 0 5] {; }]" : " inside the die, fixed, on grid, apart"}]"

#----------------------------------------------------------------------
# Supplies
#----------------------------------------------------------------------
set open {}
foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
            lappend open "[$inst getName]/[$mterm getName]"
        }
    }
}
result [expr {[llength $open] ? "FAIL" : "PASS"}] supply_pins \
    "[llength $open] supply pins not on a supply net of their kind[expr {[llength $open] ? ": [join [lrange $open 0 5] {, }]" : ""}]"

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        result FAIL grid_$net "check_power_grid: $message"
    } else {
        result PASS grid_$net "check_power_grid found the net in one piece"
    }
}

#----------------------------------------------------------------------
# Standard-cell placement
#----------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    result FAIL placement "check_placement: $message"
} else {
    result PASS placement "check_placement is clean"
}

exit [expr {$failures ? 1 : 0}]
