# ==========================================================================
# scan_enable_tree.tcl
# Buffer tree of the scan enable
# ==========================================================================

# The functional constraints hold scan_en at 0, so design repair leaves
# the net alone and it would reach all 13,000 SE pins from its port. The
# sinks are split here by location into groups of at most 40, each with a
# buffer at its centre, and the groups' buffers are grouped again until
# one buffer beside the port drives the rest.
global enable_block

set enable_block    [ord::get_db_block]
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

# Leaf groups of 40 SE pins, then 16 buffers a group above them
set level  0
set limits {40 16 16 16}
while {[llength $sinks] > 4} {
    set limit  [lindex $limits [expr {min($level, [llength $limits] - 1)}]]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx4f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]]
    if {$master eq "NULL"} {
        error "buffer master not found"
    }
    set buffers {}
    set index 0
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
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
        [$inst findITerm Y] connect $net
        set input [$inst findITerm A]
        $input connect $enable_net
        lappend buffers [concat [list $input] [sink_location $input]]
        incr index
    }
    puts "SCAN_EN level $level: [llength $buffers] buffers of [$master getName]"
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
$inst setLocation [expr {[$port_box xMax] + 2 * [$enable_block getDbUnitsPerMicron]}] [$port_box yMin]
$inst setPlacementStatus PLACED
[$inst findITerm Y] connect $net
[$inst findITerm A] connect $enable_net
puts "SCAN_EN port buffer drives [llength $sinks] buffers, $level levels below it"
global_connect
