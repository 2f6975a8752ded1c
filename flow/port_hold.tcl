# ==========================================================================
# port_hold.tcl
# Hold delay on port inputs, shared by the global-route step and the ECO
# ==========================================================================

# One round: each input port with a hold path under hold_left ps at any
# corner of the session gets one delay cell behind its buffer, and the
# count of ports so delayed is returned. repair_timing stops on a few port
# inputs whose register D nets also carry setup-critical internal paths
# (RSZ-0064), so the delay goes on the port's own buffer output, which
# carries only that port's paths. A port can also have a buffer with no
# load (run 21: input3264 on scan_in[0], beside the stitch's
# scan_in_buffer_0), and a delay there mends nothing: a buffer whose output
# reaches a missed endpoint comes first, then the one with the most loads.
proc port_hold_round {label hold_left} {
    set block [ord::get_db_block]
    set hold_cell BUFx2_ASAP7_75t_R
    set ports {}
    # From the ports alone: among all endpoints, the worst thousand can all
    # be internal ones, which the hold margin leaves near 10 ps
    foreach end [find_timing_paths -path_delay min -from [all_inputs -no_clocks] \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_left] {
        set start [get_property $end startpoint]
        if {[$start is_top_level_port]} {
            dict lappend ports [sta::get_full_name $start] \
                [sta::get_full_name [get_property $end endpoint]]
        }
    }
    set delayed 0
    dict for {name ends} $ports {
        set net  [[$block findBTerm $name] getNet]
        set best ""
        set best_rank -1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach pin [$inst getITerms] {
                if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
                    continue
                }
                set out   [$pin getNet]
                set loads [expr {[llength [$out getITerms]] - 1}]
                set rank  $loads
                foreach load [$out getITerms] {
                    set load_name [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]
                    if {[lsearch -exact $ends $load_name] >= 0} {
                        set rank [expr {$loads + 1000000}]
                    }
                }
                if {$loads > 0 && $rank > $best_rank} {
                    set best $out
                    set best_rank $rank
                }
            }
        }
        if {$best eq ""} {
            puts "PORT HOLD no loaded buffer behind $name"
            continue
        }
        set safe [regsub -all {[^A-Za-z0-9_]} $name _]
        insert_buffer -buffer_cell $hold_cell -net [get_nets [$best getName]] \
            -buffer_name port_hold_${safe}_$label -net_name port_hold_${safe}_$label
        puts "PORT HOLD delay on $name behind [$best getName] ($label, [llength $ends] endpoints under $hold_left ps)"
        incr delayed
    }
    return $delayed
}
