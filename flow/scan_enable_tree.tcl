# ==========================================================================
# scan_enable_tree.tcl
# Buffer tree of the scan enable
# ==========================================================================

# The functional constraints hold scan_en at 0, so design repair leaves
# the net alone and it would reach all 13,000 SE pins from its port. The
# sinks are split here by location into groups of at most 40, each with a
# buffer at its centre, and the groups' buffers are grouped again until
# one buffer beside the port drives the rest. A branch longer than the
# repeater spacing gets repeaters, so that the tree meets the slew limit
# by construction (doc/plan.rst, section Test).
global enable_block enable_dbu enable_macros enable_repeater enable_spacing

set enable_block    [ord::get_db_block]
set enable_dbu      [$enable_block getDbUnitsPerMicron]
set enable_net_name scan_en
set enable_net      [$enable_block findNet $enable_net_name]
if {$enable_net eq "NULL"} {
    error "net $enable_net_name not found"
}

# Location of a sink or of a buffer's input
proc sink_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

source [file join [file dirname [info script]] clock_procs.tcl]

# --------------------------------------------------------------------------
# Repeaters
# --------------------------------------------------------------------------

# Spacing at SS: a BUFx12f driving four branches of 120 um reads about
# 150 ps, half of the 320 ps limit (doc/plan.rst, section Test)
set enable_spacing  [expr {120 * $enable_dbu}]
set enable_repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
if {$enable_repeater eq "NULL"} {
    error "repeater master not found"
}

# Macro outlines with their halo, which repeaters stay out of
set enable_macros {}
foreach inst [$enable_block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set halo [expr {2 * $enable_dbu}]
        lappend enable_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# A point inside a macro is moved to the nearer of its south and north edges
proc enable_clear_point {x y} {
    global enable_macros enable_block
    set core [$enable_block getCoreArea]
    foreach box $enable_macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set y [expr {$y - $y0 < $y1 - $y ? $y0 : $y1}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
        }
    }
    return [list $x $y]
}

# Sinks of a buffer's output net farther than the spacing are fed through
# a chain of repeaters on the straight line from the buffer
proc enable_repeat {inst} {
    global enable_block enable_repeater enable_spacing
    set net [[$inst findITerm Y] getNet]
    lassign [sink_location [$inst findITerm Y]] from_x from_y
    set added 0
    set index 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [sink_location $iterm] to_x to_y
        set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
        set steps [expr {int(ceil($distance / double($enable_spacing)))}]
        if {$steps < 2} {
            continue
        }
        $iterm disconnect
        set input $net
        for {set step 1} {$step < $steps} {incr step} {
            set name [format "%s_repeater_%d_%d" [$inst getName] $index $step]
            set repeater [odb::dbInst_create $enable_block $enable_repeater $name]
            set output [odb::dbNet_create $enable_block ${name}_net]
            lassign [enable_clear_point \
                [expr {round($from_x + ($to_x - $from_x) * $step / double($steps))}] \
                [expr {round($from_y + ($to_y - $from_y) * $step / double($steps))}]] x y
            $repeater setLocation [expr {$x - [$enable_repeater getWidth] / 2}] $y
            $repeater setPlacementStatus PLACED
            [$repeater findITerm A] connect $input
            [$repeater findITerm Y] connect $output
            set input $output
            incr added
        }
        $iterm connect $input
        incr index
    }
    return $added
}

# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------

# Sinks of the port net
set sinks {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks [concat [list $iterm] [sink_location $iterm]]
    }
}
if {[llength [$enable_net getBTerms]] != 1 || [llength $sinks] == 0} {
    error "$enable_net_name has [llength [$enable_net getBTerms]] ports and [llength $sinks] sinks"
}
puts "SCAN_EN [llength $sinks] sinks on $enable_net_name"

# Leaf groups of 40 SE pins and 16 leaf buffers a group above them, then
# groups of 4, whose branches get repeaters
set level     0
set limits    {40 16 4}
set repeaters 0
while {[llength $sinks] > 4} {
    set limit  [lindex $limits [expr {min($level, [llength $limits] - 1)}]]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx4f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]]
    if {$master eq "NULL"} {
        error "buffer master not found"
    }
    set buffers {}
    set index 0
    set added 0
    foreach group [split_groups $sinks $limit] {
        set name [format "scan_en_tree_%d_%d" $level $index]
        set net  [odb::dbNet_create $enable_block ${name}_net]
        set inst [odb::dbInst_create $enable_block $master $name]
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        lassign [enable_clear_point [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm Y] connect $net
        if {$level > 0} {
            incr added [enable_repeat $inst]
        }
        set input [$inst findITerm A]
        $input connect $enable_net
        lappend buffers [concat [list $input] [sink_location $input]]
        incr index
    }
    puts "SCAN_EN level $level: [llength $buffers] buffers of [$master getName], $added repeaters"
    incr repeaters $added
    set sinks $buffers
    incr level
}

# Port buffer beside the pin
set port_box [lindex [[lindex [$enable_net getBTerms] 0] getBPins] 0]
set port_box [$port_box getBBox]
set master   [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set inst     [odb::dbInst_create $enable_block $master scan_en_tree_port]
set net      [odb::dbNet_create $enable_block scan_en_tree_port_net]
foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
}
$inst setLocation [expr {[$port_box xMax] + 2 * $enable_dbu}] [$port_box yMin]
$inst setPlacementStatus PLACED
[$inst findITerm Y] connect $net
[$inst findITerm A] connect $enable_net
set added [enable_repeat $inst]
incr repeaters $added
puts "SCAN_EN port buffer drives [llength $sinks] buffers, $level levels below it, $added repeaters"
puts "SCAN_EN $repeaters repeaters in all"
global_connect
