#======================================================================
# check_floorplan.tcl
# Floorplan and scan targets on a placed database
#======================================================================

# Run from the repository root:
#   CHECK_DB=PATH CHECK_STAGE=STAGE openroad -no_init -exit scripts/check_floorplan.tcl
# STAGE is global-placed, placed-unstitched, placed or routed (the default).
# Items that a stage cannot have yet print NOT CHECKED, and any other miss is
# a FAIL. CHECK_REVISION=eco holds the I/O revision instead of the base:
# temporal write-back pins at the north end of the east edge, and every
# macro where the base database (CHECK_BASE_DB) has it.

set failures 0

proc report {status item figure} {
    global failures
    if {$status eq "FAIL"} {
        incr failures
    }
    puts [format "%-4s  %-16s %s" $status $item $figure]
}

proc not_checked {item reason} {
    puts "NOT CHECKED: $reason ($item)"
}

# An item that cannot be read fails with the reason
proc check {item body} {
    if {[catch {uplevel 1 $body} message]} {
        report FAIL $item "cannot be read: $message"
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

#----------------------------------------------------------------------
# Stage and inputs
#----------------------------------------------------------------------

set stage routed
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
set stages {
    global-placed     "globally placed, scan chains stitched, not legalized"
    placed-unstitched "placed, before scan stitching"
    placed            "placed, scan chains stitched"
    routed            "routed"
}
if {![dict exists $stages $stage]} {
    report FAIL stage "CHECK_STAGE=$stage is none of [dict keys $stages]"
    exit 1
}
puts "stage: [dict get $stages $stage] (CHECK_STAGE=$stage)"

set revision base
if {[info exists ::env(CHECK_REVISION)]} {
    set revision $::env(CHECK_REVISION)
}
if {$revision ni {base eco}} {
    report FAIL revision "CHECK_REVISION=$revision is neither base nor eco"
    exit 1
}
puts "revision: $revision (CHECK_REVISION=$revision)"

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    report FAIL database "no database given by CHECK_DB, or the file is missing"
    exit 1
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    report FAIL database "$::env(CHECK_DB) cannot be read: $message"
    exit 1
}
puts "database: $::env(CHECK_DB)"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Flow settings, the last assignment of each variable in flow/config.mk
set flow_config [file join [file dirname [info script]] .. flow config.mk]
if {[info exists ::env(FLOW_CONFIG)]} {
    set flow_config $::env(FLOW_CONFIG)
}
set settings {}
if {[catch {open $flow_config} channel]} {
    report FAIL flow_settings "$flow_config cannot be read"
} else {
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}

proc setting {name} {
    if {![dict exists $::settings $name]} {
        error "$name is not set in $::flow_config"
    }
    return [dict get $::settings $name]
}

#----------------------------------------------------------------------
# Outline and utilization
#----------------------------------------------------------------------

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

# The die is held to 4:1, so the core, 4.32 um narrower and taller, is
# reported only
check core_aspect {
    set aspect [expr {$core_width / $core_height}]
    report INFO core_aspect [format "%.3f (%.2f by %.2f um)" $aspect $core_width $core_height]
}

# The die that integration sees is held to 4:1 and to its area at freeze
check die_aspect {
    set aspect [expr {$die_width / $die_height}]
    set status [expr {abs($aspect / 4.0 - 1.0) <= 0.001 ? "PASS" : "FAIL"}]
    report $status die_aspect [format "%.4f (%.2f by %.2f um; 4:1 within 0.1%%)" \
        $aspect $die_width $die_height]
}

check die_area {
    set area [expr {$die_width * $die_height}]
    set status [expr {$area >= 79000.0 && $area <= 79500.0 ? "PASS" : "FAIL"}]
    report $status die_area [format "%.0f um2 (79,000 to 79,500)" $area]
}

# The 52% is the synthesized netlist's share of the core, held when the
# floorplan step sizes the outline. Placement and routing add buffers and
# taps, so the figure here is reported and not held.
check utilization {
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master getType] eq "BLOCK"} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {$core_width * $core_height}]
    set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    report INFO utilization [format "%.1f%% (cells and taps %.0f, macros %.0f, core %.0f um2; reported only)" \
        $percent $cell_area $macro_area $core_area]
}

#----------------------------------------------------------------------
# Macros
#----------------------------------------------------------------------

# Zones of the 525 um trial core, scaled to this core: role, master,
# count, west and east edge, side
set zones {
    src  fakeram_256x64  2  40 150 north
    base fakeram7_128x64 2  40 150 north
    lb   fakeram_256x128 8 150 330 south
    tin  fakeram7_64x256 2 330 525 north
    tout fakeram7_64x256 2 330 525 north
    cand fakeram7_64x256 4 330 525 south
}
set scale [expr {$core_width / 525.0}]

# Macros snap to the track grid, so a zone edge may be overstepped by 0.5 um
set slack 0.5
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]

set macros {}
set strays {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    # The wrapper is u_lb3 or the like, or bank 3 of a generate loop; a
    # u_cand, u_tin or u_tout wrapper names the role of a 64x256 bank, and
    # the master names the role of the others
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set role ""
    if {[regexp {(?:^|[./])u_(lb|cand|tin|tout|src|base)([0-9]+)[./][^./]+$} $name -> role index]} {
    } elseif {[regexp {\[([0-9]+)\]\.u_([a-z]+)/[^/]+$} $name -> index wrapper]} {
        set role [dict get {fakeram_256x128 lb fakeram_256x64 src fakeram7_128x64 base fakeram7_64x256 {}} $master]
        if {$role eq "" && $wrapper in {cand tin tout}} {
            set role $wrapper
        }
    }
    if {$role ne ""} {
        dict set macros $role$index $inst
    } else {
        lappend strays $name
    }
}

check macro_zones {
    set misses $strays
    set placed 0
    foreach {role master count west east side} $zones {
        set low  [expr {[$core xMin] + ($west * $scale - $slack) * $dbu}]
        set high [expr {[$core xMin] + ($east * $scale + $slack) * $dbu}]
        for {set index 0} {$index < $count} {incr index} {
            if {![dict exists $macros $role$index]} {
                lappend misses "u_$role$index missing"
                continue
            }
            set inst [dict get $macros $role$index]
            set box  [$inst getBBox]
            set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set north [expr {$middle > $core_middle}]
            if {[[$inst getMaster] getName] ne $master} {
                lappend misses "u_$role$index is [[$inst getMaster] getName]"
            } elseif {![$inst isPlaced]} {
                lappend misses "u_$role$index unplaced"
            } elseif {[$box xMin] < $low || [$box xMax] > $high} {
                lappend misses [format "u_%s x %.1f to %.1f outside %.1f to %.1f" $role$index \
                    [microns [expr {[$box xMin] - [$core xMin]}]] [microns [expr {[$box xMax] - [$core xMin]}]] \
                    [expr {$west * $scale}] [expr {$east * $scale}]]
            } elseif {$north != ($side eq "north")} {
                lappend misses "u_$role$index not in the $side half"
            } else {
                incr placed
            }
        }
    }
    set status [expr {[llength $misses] == 0 && $placed == 20 ? "PASS" : "FAIL"}]
    report $status macro_zones "$placed of 20 macros in their zones[expr {[llength $misses] ? ": [join $misses {; }]" : ""}]"
}

check macro_orient {
    set misses {}
    dict for {name inst} $macros {
        if {[$inst getOrient] ni {R0 MY}} {
            lappend misses "u_$name [$inst getOrient]"
        }
    }
    set status [expr {[dict size $macros] == 20 && [llength $misses] == 0 ? "PASS" : "FAIL"}]
    report $status macro_orient "[expr {[dict size $macros] - [llength $misses]}] of [dict size $macros] macros in R0 or MY[expr {[llength $misses] ? ": [join $misses {; }]" : ""}]"
}

check macro_keepout {
    set halo_x [setting MACRO_ROWS_HALO_X]
    set halo_y [setting MACRO_ROWS_HALO_Y]
    if {$halo_x <= 0 || $halo_y <= 0} {
        error "the row halo is $halo_x by $halo_y um"
    }
    set keepouts {}
    dict for {name inst} $macros {
        set box [$inst getBBox]
        lappend keepouts [list $name \
            [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
            [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
    }
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach keepout $keepouts {
            lassign $keepout name x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend intruders "[$inst getName] at u_$name"
            }
        }
    }
    # Only legalization keeps cells off the rows that the halos remove
    if {$stage eq "global-placed" && [dict size $macros] > 0} {
        not_checked macro_keepout "cells not legalized before detailed placement, [llength $intruders] cells now inside the halos"
    } else {
        set status [expr {[dict size $macros] > 0 && [llength $intruders] == 0 ? "PASS" : "FAIL"}]
        report $status macro_keepout "[llength $intruders] cells inside the $halo_x by $halo_y um halos of [dict size $macros] macros[expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {; }]" : ""}]"
    }
}

# The revision moves no macro, so each must keep the base's place and
# orientation exactly
if {$revision eq "eco"} {
    check macro_base {
        if {![info exists ::env(CHECK_BASE_DB)] || ![file exists $::env(CHECK_BASE_DB)]} {
            error "no base database given by CHECK_BASE_DB, or the file is missing"
        }
        set base_db [odb::dbDatabase_create]
        odb::read_db $base_db $::env(CHECK_BASE_DB)
        set base_block [[$base_db getChip] getBlock]
        set misses {}
        set base_count 0
        foreach base_inst [$base_block getInsts] {
            if {[[$base_inst getMaster] getType] ne "BLOCK"} {
                continue
            }
            incr base_count
            set name [$base_inst getName]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend misses "$name missing"
            } elseif {[$inst getLocation] ne [$base_inst getLocation] || [$inst getOrient] ne [$base_inst getOrient]} {
                lappend misses [format "%s at %.3f %.3f %s, base %.3f %.3f %s" $name \
                    {*}[lmap value [$inst getLocation] {microns $value}] [$inst getOrient] \
                    {*}[lmap value [$base_inst getLocation] {microns $value}] [$base_inst getOrient]]
            }
        }
        set same [expr {$base_count - [llength $misses]}]
        set status [expr {$base_count == 20 && [dict size $macros] == 20 && [llength $misses] == 0 ? "PASS" : "FAIL"}]
        report $status macro_base "$same of $base_count macros at the base's place and orientation ([dict size $macros] here)[expr {[llength $misses] ? ": [join [lrange $misses 0 4] {; }]" : ""}]"
    }
}

#----------------------------------------------------------------------
# Pins
#----------------------------------------------------------------------

# First matching prefix gives the side
set sides {
    source_       north
    base_         north
    temporal_in_  north
    temporal_out_ north
    l1_           south
    l2_           south
    reg_          west
    clk           west
    rst_n         west
    test_mode     west
    scan_en       west
    scan_in       west
    scan_out      west
}
if {$revision eq "eco"} {
    dict set sides temporal_out_ east
}

check pins {
    set expected {north 0 south 0 west 0 east 0}
    set found    {north 0 south 0 west 0 east 0}
    set misses   {}
    set south_half {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set want ""
        foreach {prefix side} $sides {
            if {[string match $prefix* $name]} {
                set want $side
                break
            }
        }
        set placed {}
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
                continue
            }
            foreach box [$bpin getBoxes] {
                set distances [list \
                    west  [expr {[$box xMin] - [$die xMin]}] \
                    east  [expr {[$die xMax] - [$box xMax]}] \
                    south [expr {[$box yMin] - [$die yMin]}] \
                    north [expr {[$die yMax] - [$box yMax]}]]
                set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
                lappend placed $nearest
            }
        }
        if {$want eq ""} {
            lappend misses "$name has no side"
            continue
        }
        dict incr expected $want
        if {![llength $placed]} {
            lappend misses "$name unplaced"
        } elseif {[lsort -unique $placed] ne $want} {
            lappend misses "$name on [lsort -unique $placed]"
        } else {
            dict incr found $want
            if {$want eq "east"} {
                set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
                if {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]} {
                    lappend south_half $name
                }
            }
        }
    }
    foreach side {north south west} {
        set total [dict get $expected $side]
        set good  [dict get $found $side]
        set status [expr {$total > 0 && $good == $total ? "PASS" : "FAIL"}]
        report $status pins_$side "$good of $total pins on the $side edge"
    }
    if {$revision eq "eco"} {
        set total [dict get $expected east]
        set good  [dict get $found east]
        set status [expr {$total > 0 && $good == $total && [llength $south_half] == 0 ? "PASS" : "FAIL"}]
        report $status pins_east "$good of $total temporal_out pins on the east edge, [llength $south_half] in its south half"
    } else {
        set status [expr {[dict get $expected east] == 0 ? "PASS" : "FAIL"}]
        report $status pins_east "[dict get $expected east] pins assigned to the east edge, none expected"
    }
    set status [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]
    report $status pins_misplaced "[llength $misses] ports off their side[expr {[llength $misses] ? ": [join [lrange $misses 0 9] {; }]" : ""}]"
}

#----------------------------------------------------------------------
# Routing layers
#----------------------------------------------------------------------

set top_signal [[$tech findLayer M7] getRoutingLevel]

check routing_layer {
    set layer [setting MAX_ROUTING_LAYER]
    report [expr {$layer eq "M7" ? "PASS" : "FAIL"}] routing_layer "MAX_ROUTING_LAYER = $layer (M7)"
}

check pin_layers {
    set high {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr count
                if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                    lappend high "[$bterm getName] [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set status [expr {$count > 0 && [llength $high] == 0 ? "PASS" : "FAIL"}]
    report $status pin_layers "[llength $high] of $count signal pin shapes above M7[expr {[llength $high] ? ": [join [lrange $high 0 4] {; }]" : ""}]"
}

check signal_wires {
    set routed 0
    set high {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr routed
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                set layer [[$decoder getVia] getTopLayer]
            } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set layer [$decoder getLayer]
            } else {
                continue
            }
            if {[$layer getRoutingLevel] > $top_signal} {
                lappend high [$net getName]
                break
            }
        }
    }
    if {$stage ne "routed" && $routed == 0} {
        not_checked signal_wires "signal nets not routed at this stage"
    } elseif {$routed == 0} {
        report FAIL signal_wires "no signal net is routed in the database"
    } else {
        set status [expr {[llength $high] == 0 ? "PASS" : "FAIL"}]
        report $status signal_wires "[llength $high] of $routed routed signal nets above M7[expr {[llength $high] ? ": [join [lrange $high 0 4] {; }]" : ""}]"
    }
}

# M8 and M9 carry the grid and nothing else
check power_layers {
    set power  {M8 0 M9 0}
    set signal {}
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    continue
                }
                set layer [$shape getTechLayer]
                if {$supply && [$layer getName] in {M8 M9}} {
                    dict incr power [$layer getName]
                } elseif {!$supply && [$layer getRoutingLevel] > $top_signal} {
                    lappend signal "[$net getName] [$layer getName]"
                }
            }
        }
    }
    set status [expr {[dict get $power M8] > 0 && [dict get $power M9] > 0 && [llength $signal] == 0 ? "PASS" : "FAIL"}]
    report $status power_layers "[dict get $power M8] supply shapes on M8, [dict get $power M9] on M9, [llength $signal] special signal shapes above M7"
}

#----------------------------------------------------------------------
# Scan
#----------------------------------------------------------------------

# Buffers and inverters, which a chain or a clock may pass through
set repeaters {}
proc repeater {master} {
    global repeaters
    set name [$master getName]
    if {![dict exists $repeaters $name]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                incr inputs
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                incr outputs
            }
        }
        dict set repeaters $name [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
    }
    return [dict get $repeaters $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The clock port that drives a net, through buffers, inverters and clock gates
set roots {}
proc clock_root {net} {
    global roots
    set start $net
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[dict exists $roots $net]} {
            return [dict get $roots $net]
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            dict set roots $start [[lindex $bterms 0] getName]
            return [[lindex $bterms 0] getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            foreach input [$inst getITerms] {
                set name [[$input getMTerm] getName]
                if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" &&
                    ([repeater $master] || ([string match ICG* [$master getName]] && $name eq "CLK"))} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    dict set roots $start ""
    return ""
}

# Scan inputs and scan outputs that a net reaches through repeaters
proc scan_loads {net} {
    set found   {}
    set pending [list $net]
    set seen    {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[repeater [$inst getMaster]]} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $found
}

set scan_flops  {}
set plain_flops {}
set first_stages {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    set first [regexp {(?:^|[./])stage1(?:\$|$)} [$inst getName]]
    if {$first} {
        lappend first_stages $inst
    }
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {!$first} {
        lappend plain_flops $inst
    }
}

check scan_flops {
    set scanned_first {}
    foreach inst $first_stages {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend scanned_first [$inst getName]
        }
    }
    set total [expr {[llength $scan_flops] + [llength $plain_flops] + [llength $first_stages] - [llength $scanned_first]}]
    set status [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0 && [llength $first_stages] > 0 &&
                      [llength $scanned_first] == 0 ? "PASS" : "FAIL"}]
    set names [lmap inst [lrange $plain_flops 0 4] {$inst getName}]
    report $status scan_flops "[llength $scan_flops] of $total flops are SDFH, [llength $first_stages] synchronizer first stages unscanned, [llength $plain_flops] other flops unscanned, [llength $scanned_first] first stages scanned[expr {[llength $names] ? ": [join $names {; }]" : ""}]"
}

set chain_items {chain_count chain_length chain_domains chain_coverage}
if {$stage eq "placed-unstitched"} {
    foreach item $chain_items {
        not_checked $item "chains not stitched at this stage"
    }
} else {
    set chains {}
    set broken {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set members {}
        set net [$bterm getNet]
        set end ""
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                lappend broken "chain $index forks or stops after [llength $members] flops ([llength $loads] loads)"
                break
            }
            lassign [lindex $loads 0] kind object
            if {$kind eq "port"} {
                set end $object
                break
            }
            if {[llength $members] > [llength $scan_flops]} {
                lappend broken "chain $index loops"
                break
            }
            lappend members $object
            set net [output_net $object]
        }
        if {$end ne "" && $end ne "scan_out\[$index\]"} {
            lappend broken "chain $index ends at $end"
        } elseif {$end ne ""} {
            dict set chains $index $members
        }
    }

    set chains [lsort -integer -stride 2 -index 0 $chains]

    check chain_count {
        set status [expr {[dict size $chains] == 16 && [llength $broken] == 0 ? "PASS" : "FAIL"}]
        report $status chain_count "[dict size $chains] complete chains from scan_in to scan_out (16)[expr {[llength $broken] ? ": [join [lrange $broken 0 4] {; }]" : ""}]"
    }

    check chain_length {
        set lengths [lmap {index members} $chains {llength $members}]
        set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
        set status [expr {[dict size $chains] > 0 && $longest <= 1000 ? "PASS" : "FAIL"}]
        report $status chain_length "longest chain $longest flops (at most 1000); lengths [join $lengths { }]"
    }

    check chain_domains {
        set mixed {}
        set domains {}
        dict for {index members} $chains {
            set clocks [lsort -unique [lmap inst $members {clock_root [[$inst findITerm CLK] getNet]}]]
            lappend domains "$index:[join $clocks +]"
            if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
                lappend mixed $index
            }
        }
        set status [expr {[dict size $chains] > 0 && [llength $mixed] == 0 ? "PASS" : "FAIL"}]
        report $status chain_domains "[llength $mixed] chains cross a clock domain or reach no clock port; [join $domains { }]"
    }

    check chain_coverage {
        set on_chain {}
        dict for {index members} $chains {
            foreach inst $members {
                dict incr on_chain $inst
            }
        }
        set missing [llength [lmap inst $scan_flops {if {[dict exists $on_chain $inst]} continue; set inst}]]
        set status [expr {[dict size $chains] > 0 && $missing == 0 ? "PASS" : "FAIL"}]
        report $status chain_coverage "$missing of [llength $scan_flops] scan flops on no chain"
    }
}

#----------------------------------------------------------------------
# Verdict
#----------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
