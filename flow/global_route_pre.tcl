# ==========================================================================
# global_route_pre.tcl
# Hook ahead of the flow's global-route step: routing resource, and the
# margins and port hold of the step's repairs
# ==========================================================================

# The I/O revision's session (eco/revision.tcl) sources route_pre.tcl alone
source [file join [file dirname [info script]] route_pre.tcl]

# --------------------------------------------------------------------------
# Margins of the global-route step's repairs
# --------------------------------------------------------------------------

# Design repair keeps 10% below the slew and capacitance limits, for the
# difference between global-route and extracted wires (run 21: 11 pins up
# to 6% over at SS once extracted). Sign-off's limits are unchanged.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN)  10

# Hold on port inputs. With the flow's 10 ps hold margin at global route,
# scan_in[0] to u_front/u_l1_output/entry[209] SI read -0.5 ps at FF once
# routed and extracted, and scan_in[13] +5.5 ps at TT (run 21): their
# capture registers sit on leaves later than the register that the port
# budgets refer to, and the reference is chosen again on the extracted
# wires. After the stock repair, each input port with a hold path under
# geoduck_port_hold_margin ps at either corner of the step gets a delay
# cell behind its buffer (port_hold.tcl), in up to four rounds, each
# legalized and routed globally before the next is timed.
set ::geoduck_port_hold_margin 20
set ::geoduck_flow_dir [file dirname [info script]]

proc geoduck_port_hold_report {label} {
    set worst {}
    foreach end [find_timing_paths -path_delay min -from [all_inputs -no_clocks] \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max 40] {
        set start [get_property $end startpoint]
        if {[$start is_top_level_port]} {
            set name [sta::get_full_name $start]
            set slack [get_property $end slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
    }
    foreach name [lsort [dict keys $worst]] {
        puts [format "PORT HOLD %-10s %-24s worst %7.1f ps" $label $name [dict get $worst $name]]
    }
    puts "PORT HOLD $label [dict size $worst] ports under 40 ps"
}

if {[info procs ::geoduck_stock_repair_timing] eq ""} {
    rename ::repair_timing ::geoduck_stock_repair_timing
    proc ::repair_timing {args} {
        ::geoduck_stock_repair_timing {*}$args
        source [file join $::geoduck_flow_dir port_hold.tcl]
        geoduck_port_hold_report before
        for {set round 1} {$round <= 4} {incr round} {
            global_route -start_incremental
            set delayed [port_hold_round grt$round $::geoduck_port_hold_margin]
            detailed_placement
            global_route -end_incremental
            estimate_parasitics -global_routing
            puts "PORT HOLD round $round: $delayed ports delayed"
            if {!$delayed} {
                break
            }
        }
        geoduck_port_hold_report after
    }
}
