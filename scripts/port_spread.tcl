#======================================================================
# port_spread.tcl
# Clock arrival spread of the port registers
#======================================================================

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set repository [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

proc stop {text} {
    puts "PORT SPREAD FAIL corner=$::corner $text"
    exit 1
}

if {$corner ni {slow fast}} {
    stop "CHECK_CORNER must be slow or fast"
}
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    stop "no database given or found"
}

#----------------------------------------------------------------------
# Libraries of one corner
#----------------------------------------------------------------------

# CHECK_LIBS overrides the list that the flow gives for the corner
set variable [string toupper $corner]_LIB_FILES
if {[info exists ::env(CHECK_LIBS)]} {
    set libraries $::env(CHECK_LIBS)
} elseif {[catch {exec -ignorestderr make --no-print-directory -f $flow_home/Makefile \
                      DESIGN_CONFIG=$repository/flow/config.mk \
                      WORK_HOME=$repository/build/geoduck_res print-$variable} libraries]} {
    stop "make print-$variable: $libraries"
} else {
    regsub "^$variable:" $libraries {} libraries
}
if {![llength $libraries]} {
    stop "no Liberty files for the $corner corner"
}
foreach library $libraries {
    if {![file readable $library] || [catch {read_liberty $library} message]} {
        stop "cannot read $library"
    }
}

#----------------------------------------------------------------------
# Design, constraints, parasitics
#----------------------------------------------------------------------

if {[catch {read_db $::env(CHECK_DB)} message]} {
    stop "read_db: $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc $repository/constraints/func.sdc} message]} {
    stop "read_sdc: $message"
}

if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}
if {[catch {source $repository/flow/rc.tcl} message]} {
    stop "flow/rc.tcl: $message"
}

if {[info exists ::env(CHECK_SPEF)]} {
    if {![file readable $::env(CHECK_SPEF)] || [catch {read_spef $::env(CHECK_SPEF)} message]} {
        stop "cannot read SPEF $::env(CHECK_SPEF)"
    }
    set parasitics "SPEF"
} else {
    if {[catch {estimate_parasitics -placement} message]} {
        stop "estimate_parasitics: $message"
    }
    set parasitics "placement estimate"
}

#----------------------------------------------------------------------
# Clocks
#----------------------------------------------------------------------

set clock_names {clk reg_clk}
foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        stop "$name is not constrained"
    }
    if {![get_property $clock is_propagated]} {
        stop "$name is not propagated"
    }
}

# Drivers of the clock nets that are buffers or inverters
proc tree_buffers {clock} {
    set count 0
    foreach net [sta::find_clk_nets $clock] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                incr count
            }
        }
    }
    return $count
}

#----------------------------------------------------------------------
# Clock sinks
#----------------------------------------------------------------------

# The late rise arrival at every register and SRAM clock pin, derate included
set sink_pin {}
set sink_clock {}
set sink_arrival {}
set insertion {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set clock [get_name [get_property $pin clocks]]
    set arrival [get_property $pin arrival_max_rise]
    dict set sink_pin [regsub {/[^/]+$} $name {}] $name
    dict set sink_clock $name $clock
    if {[llength $clock] == 1 && [string is double -strict $arrival]} {
        dict lappend insertion $clock $arrival
        dict set sink_arrival $name $arrival
    }
}

#----------------------------------------------------------------------
# Port registers
#----------------------------------------------------------------------

# Clock, reset, scan and test pins
set control {rst_n reg_rst_n test_mode scan_*}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend control [get_full_name $source]
    }
}

proc control_port {port} {
    foreach pattern $::control {
        if {[string match $pattern $port]} {
            return 1
        }
    }
    return 0
}

# Register clock pin -> data ports that reach it through combinational logic only
set port_of {}
proc record {owner port} {
    global sink_pin port_of
    if {![dict exists $sink_pin $owner]} {
        return
    }
    set clock_pin [dict get $sink_pin $owner]
    if {![dict exists $port_of $clock_pin] || $port ni [dict get $port_of $clock_pin]} {
        dict lappend port_of $clock_pin $port
    }
}

foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![control_port $name]} {
        foreach pin [get_fanout -from $port -flat -endpoints_only] {
            record [regsub {/[^/]+$} [get_full_name $pin] {}] $name
        }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![control_port $name]} {
        foreach pin [get_fanin -to $port -flat -startpoints_only] {
            record [regsub {/[^/]+$} [get_full_name $pin] {}] $name
        }
    }
}

#----------------------------------------------------------------------
# Spread by clock
#----------------------------------------------------------------------

puts "Port register clock arrival at the $corner corner: late rise arrival at the clock pin,"
puts "source latency and derate included, parasitics from $parasitics."

proc summary {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc port_label {ports} {
    set label [join [lrange $ports 0 2] " "]
    if {[llength $ports] > 3} {
        append label " and [expr {[llength $ports] - 3}] more"
    }
    return $label
}

set rows_of {}
set stray {}
dict for {clock_pin ports} $port_of {
    if {[dict exists $sink_arrival $clock_pin]} {
        dict lappend rows_of [dict get $sink_clock $clock_pin] [list [dict get $sink_arrival $clock_pin] $clock_pin $ports]
    } else {
        lappend stray "$clock_pin ([dict get $sink_clock $clock_pin])"
    }
}

set failures 0
if {[llength $stray]} {
    puts "PORT SPREAD FAIL corner=$corner [llength $stray] port registers without one timed clock, such as [lindex $stray 0]"
    incr failures
}

foreach name $clock_names {
    set clock [get_clocks $name]
    set limit [expr {0.05 * [get_property $clock period]}]
    set rows [expr {[dict exists $rows_of $name] ? [lsort -real -index 0 [dict get $rows_of $name]] : {}}]

    # An unbuffered clock net still propagates, with the delay of one huge
    # net, so a database without a tree is caught by counting tree buffers.
    set buffers [tree_buffers $clock]
    set verdict ""
    if {![llength $rows]} {
        set verdict "no port registers found"
    } elseif {$buffers <= 1} {
        set verdict "no clock tree ($buffers clock buffers) under [llength $rows] port registers"
    }
    if {$verdict ne ""} {
        puts "PORT SPREAD FAIL $name corner=$corner $verdict"
        incr failures
        continue
    }

    puts ""
    puts "#----------------------------------------------------------------------"
    puts "# $name port registers"
    puts "#----------------------------------------------------------------------"
    puts [format "%12s %12s  %-64s %s" "Arrival ps" "Offset ps" "Register clock pin" "Port"]

    lassign [summary [lsearch -all -inline -index 0 -subindices $rows *]] low mean high
    set offsets {}
    foreach row $rows {
        lassign $row arrival clock_pin ports
        set offset [expr {$arrival - $mean}]
        lappend offsets [list [expr {abs($offset)}] $clock_pin $ports $arrival]
        puts [format "%12.1f %+12.1f  %-64s %s" $arrival $offset $clock_pin [port_label $ports]]
    }
    set offsets [lsort -real -decreasing -index 0 $offsets]
    set spread [lindex $offsets 0 0]

    lassign [summary [dict get $insertion $name]] first average last
    puts ""
    puts [format "%-24s %d" "Port registers" [llength $rows]]
    puts [format "%-24s %d" "Clock buffers" $buffers]
    puts [format "%-24s %.1f / %.1f / %.1f ps" "Arrival min/mean/max" $low $mean $high]
    puts [format "%-24s %.1f ps, limit %.1f ps" "Spread" $spread $limit]
    puts [format "%-24s %.1f / %.1f / %.1f ps over %d sinks" "Insertion min/mean/max" \
              $first $average $last [llength [dict get $insertion $name]]]
    puts "Farthest from the mean:"
    foreach row [lrange $offsets 0 4] {
        lassign $row deviation clock_pin ports arrival
        puts [format "  %+8.1f ps  %-64s %s" [expr {$arrival - $mean}] $clock_pin [port_label $ports]]
    }

    set status [expr {$spread <= $limit ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr failures
    }
    puts [format "PORT SPREAD %s %s corner=%s spread=%.1f ps limit=%.1f ps mean=%.1f ps insertion=%.1f/%.1f/%.1f ps" \
              $status $name $corner $spread $limit $mean $first $average $last]
}

#----------------------------------------------------------------------
# SRAM clock pins
#----------------------------------------------------------------------

# Reported only: each macro's clock pin, behind its gate and buffer,
# against the mean of the register clock pins of clk
set register_sum 0.0
set register_count 0
set macros {}
dict for {name arrival} $sink_arrival {
    if {[dict get $sink_clock $name] ne "clk"} {
        continue
    }
    set master [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend macros $name $arrival
    } else {
        set register_sum [expr {$register_sum + $arrival}]
        incr register_count
    }
}
if {[llength $macros] != 40 || $register_count == 0} {
    stop "[expr {[llength $macros] / 2}] SRAM clock pins and $register_count register clock pins timed on clk, 20 SRAM pins expected"
}
set register_mean [expr {$register_sum / $register_count}]
set worst 0.0
foreach {name arrival} $macros {
    set offset [expr {$arrival - $register_mean}]
    set worst [expr {max($worst, abs($offset))}]
    puts [format "SRAM CLOCK %-56s %8.1f ps %+8.1f ps" $name $arrival $offset]
}
puts [format "SRAM CLOCKS corner=%s register mean %.1f ps over %d pins, worst SRAM offset %.1f ps" \
          $corner $register_mean $register_count $worst]

exit [expr {$failures ? 1 : 0}]
