#======================================================================
# read_liberty.tcl
# Read-back of one timing model with a few of its arcs
#======================================================================

set corner $::env(VIEWS_CORNER)

proc stop {text} {
    puts "VIEWS FAIL liberty/$::corner: $text"
    exit 1
}

sta::redirect_string_begin
set failed [catch {read_liberty $::env(VIEWS_LIBERTY)} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    stop $message
}
if {[regexp {Warning[^\n]*} $log found]} {
    stop $found
}

set cell [get_lib_cells -quiet geoduck_res_$corner/geoduck_res]
if {![llength $cell]} {
    stop "no cell geoduck_res in library geoduck_res_$corner"
}

#----------------------------------------------------------------------
# Ports against the pin order
#----------------------------------------------------------------------

set file [open $::env(VIEWS_PIN_ORDER)]
set ports 0
foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set name [lindex $line 4]
    if {![llength [get_lib_pins -quiet geoduck_res_$corner/geoduck_res/$name]]} {
        stop "port $name of the pin order is no pin of the model"
    }
    incr ports
}
close $file

#----------------------------------------------------------------------
# Arcs through a probe instance
#----------------------------------------------------------------------

set probe [file tempfile probe_file /tmp/views_probe.v]
puts $probe "module views_probe (clk, base_tvalid, l1_valid);"
puts $probe "  input clk, base_tvalid;"
puts $probe "  output l1_valid;"
puts $probe "  geoduck_res block (.clk(clk), .base_tvalid(base_tvalid), .l1_valid(l1_valid));"
puts $probe "endmodule"
close $probe
read_verilog $probe_file
file delete $probe_file
link_design views_probe

# The clock is propagated, as at the top, so the model's own tree latency
# stays in its clock-to-output arcs
create_clock -name clk -period 888.8 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay  0 -clock clk [get_ports base_tvalid]
set_output_delay 0 -clock clk [get_ports l1_valid]
set_input_transition 10 [all_inputs]
set_load 5 [all_outputs]

report_checks -to [get_ports l1_valid] -path_delay min_max -format full
report_checks -from [get_ports base_tvalid] -path_delay min_max -format full

proc arrival {side} {
    set path [find_timing_paths -to [get_ports l1_valid] -path_delay $side]
    if {![llength $path]} {
        stop "no $side path from clk to l1_valid"
    }
    return [get_property [lindex [get_property $path points] end] arrival]
}
set early [arrival min]
set late  [arrival max]

set figures [open $::env(VIEWS_FIGURES) w]
puts $figures "clock_to_output_min_ps $early"
puts $figures "clock_to_output_max_ps $late"
close $figures

# A faster corner must give an earlier clock-to-output than the slow one
if {[info exists ::env(VIEWS_SLOWER)]} {
    set file [open $::env(VIEWS_SLOWER)]
    set slower [dict create {*}[read $file]]
    close $file
    if {$early >= [dict get $slower clock_to_output_min_ps]} {
        stop [format "clock to l1_valid %.1f ps, not earlier than the slow model's %.1f ps" \
            $early [dict get $slower clock_to_output_min_ps]]
    }
}

puts [format "VIEWS PASS liberty/%s: %d ports as in the pin order, clock to l1_valid %.1f to %.1f ps" \
    $corner $ports $early $late]
