# ==========================================================================
# endpoint_hold.tcl
# Hold delay before register and macro inputs in the timing ECO
# ==========================================================================

# One round at the endpoints: each register or macro input with a hold
# path under hold_left ps gets one delay cell right before the pin, on a
# net of its own, where its setup slack at every corner stays over
# setup_left ps. Returns the count of pins so delayed.
proc endpoint_hold_round {label hold_left setup_left} {
    set hold_cell BUFx2_ASAP7_75t_R
    set pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $hold_left] {
        set pin [get_property $end endpoint]
        if {[$pin is_top_level_port]} {
            continue
        }
        set name [sta::get_full_name $pin]
        if {[lsearch -exact $pins $name] < 0} {
            lappend pins $name
        }
    }
    set delayed 0
    set index 0
    foreach name $pins {
        set setup [get_property [get_pins $name] slack_max]
        if {$setup < $setup_left} {
            puts [format "ENDPOINT HOLD %s left alone, setup slack %.1f ps" $name $setup]
            continue
        }
        set net [get_nets -of_objects [get_pins $name]]
        insert_buffer -buffer_cell $hold_cell -net $net -load_pins [get_pins $name] \
            -buffer_name endpoint_hold_${label}_$index -net_name endpoint_hold_${label}_$index
        puts [format "ENDPOINT HOLD delay before %s (%s, setup slack %.1f ps)" $name $label $setup]
        incr index
        incr delayed
    }
    return $delayed
}
