# ==========================================================================
# pins.tcl
# Port pins placed by side from the data flow
# ==========================================================================

# The flow sources hooks inside a procedure
global pin_block pin_dbu pin_order placed_pins die_left die_top

set pin_block [ord::get_db_block]
set pin_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die       [$pin_block getDieArea]
set die_left  [expr {double([$die xMin]) / $pin_dbu}]
set die_right [expr {double([$die xMax]) / $pin_dbu}]
set die_top   [expr {double([$die yMax]) / $pin_dbu}]
set core      [$pin_block getCoreArea]
set core_left   [expr {double([$core xMin]) / $pin_dbu}]
set core_right  [expr {double([$core xMax]) / $pin_dbu}]
set core_bottom [expr {double([$core yMin]) / $pin_dbu}]
set core_top    [expr {double([$core yMax]) / $pin_dbu}]
set scale [expr {($core_right - $core_left) / 525.0}]

set pin_order   {}
set placed_pins {}

# Ports matching the patterns, in bus order
proc ports {patterns} {
    set names {}
    foreach bterm [$::pin_block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    set ordered {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary $names] {
            if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0} {
                lappend ordered $name
            }
        }
    }
    return $ordered
}

# Pins from first along an edge at a fixed pitch, on the layer's tracks
proc place_side {side names first pitch} {
    if {$side eq "north" || $side eq "south"} {
        set layer M5
        set offset 0.012
        set track 0.048
        set size {0.024 0.240}
    } else {
        set layer M4
        set offset 0.012
        set track 0.048
        set size {0.240 0.024}
    }
    set position $first
    foreach name $names {
        if {[lsearch -exact $::placed_pins $name] >= 0} {
            error "port $name is matched by two pin groups"
        }
        set snapped [expr {$offset + round(($position - $offset) / $track) * $track}]
        switch $side {
            north {set location [list $snapped $::die_top]}
            south {set location [list $snapped 0.0]}
            west  {set location [list $::die_left $snapped]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        lappend ::placed_pins $name
        lappend ::pin_order [format "%-6s %-3s %9.3f %9.3f  %s" $side $layer {*}$location $name]
        set position [expr {$position + $pitch}]
    }
    return $position
}

# Pins centred on a span
proc centre {names left right pitch} {
    return [expr {($left + $right - ([llength $names] - 1) * $pitch) / 2.0}]
}

# Fabric inputs, north above the input zone
set pitch 0.288
set inputs [ports {source_* base_*}]
place_side north $inputs [centre $inputs [expr {$core_left + 40 * $scale}] \
    [expr {$core_left + 150 * $scale}] $pitch] $pitch

# Temporal input, north over TIN0 and TIN1 at the west end of the output zone
set temporal [ports {temporal_in_*}]
place_side north $temporal [centre $temporal [expr {$core_left + 330 * $scale}] \
    [expr {$core_left + 430 * $scale}] $pitch] $pitch

# Temporal write-back, north at the east end beside TOUT1
set outputs [ports {temporal_out_*}]
place_side north $outputs [expr {$core_right - 4.0 - ([llength $outputs] - 1) * $pitch}] $pitch

# L-1 coefficients, south under the L-1 zone
set level1 [ports {l1_*}]
place_side south $level1 [centre $level1 [expr {$core_left + 40 * $scale}] \
    [expr {$core_left + 150 * $scale}] $pitch] $pitch

# L-2 coefficients, south at the east end
set level2 [ports {l2_*}]
place_side south $level2 [expr {$core_right - 4.0 - ([llength $level2] - 1) * $pitch}] $pitch

# Register port, clocks, resets and scan on the west edge, clk in the middle
set pitch 0.96
set west [concat \
    [ports {scan_out* scan_in* scan_en test_mode reg_rdata*}] \
    [ports {rst_n clk}] \
    [ports {reg_rst_n reg_clk reg_req reg_we reg_ack reg_addr* reg_wdata*}]]
place_side west $west [centre $west $core_bottom $core_top $pitch] $pitch

# Every port is placed, and none on the east edge
foreach bterm [$pin_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $placed_pins $name] < 0} {
        error "port $name has no pin group"
    }
}

# Pin order for the hand-off
set file [open $::env(GEODUCK_PIN_ORDER) w]
puts $file "# side layer x_um y_um port"
puts $file [join $pin_order "\n"]
close $file
puts "PINS [llength $placed_pins] placed, order in $::env(GEODUCK_PIN_ORDER)"
