#======================================================================
# constraints.tcl
# Constraints of one mode as the block's users read them
#======================================================================

set repository [file normalize [file join [file dirname [info script]] ../..]]
set mode $::env(VIEWS_MODE)
# The revision's functional mode has its own file, its other modes the base's
set source constraints/$mode.sdc
if {$mode eq "func"} {
    set source $::env(VIEWS_FUNC_SDC)
}

#----------------------------------------------------------------------
# Both corners with their parasitics
#----------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(VIEWS_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(VIEWS_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_[string toupper $corner]_SPEF)
}

#----------------------------------------------------------------------
# Mode constraints on the built tree
#----------------------------------------------------------------------

# The hand-off keeps the sign-off budgets, so the flow's repair target for
# the coefficient outputs and the timing views' missing drivers stay out
unset -nocomplain ::env(COEFFICIENT_OUTPUT_DELAY) ::env(OMIT_PORT_DRIVER)
set ::clock_tree_built 1
read_sdc $repository/$source

set written $::env(VIEWS_SDC).written
write_sdc -no_timestamp $written

#----------------------------------------------------------------------
# Reasons of the exceptions
#----------------------------------------------------------------------

# Keyed by command and the sorted names that it constrains
set reasons [dict create]
dict set reasons func "set_case_analysis scan_en" \
    "Scan shift is off in functional operation"
dict set reasons func "set_case_analysis test_mode" \
    "The reset synchronizer bypass is off in functional operation"
dict set reasons func "set_max_delay rst_n" \
    "rst_n reaches only its reset synchronizer, and one clk period keeps the release within the specified latency"
dict set reasons func "set_max_delay reg_rst_n" \
    "reg_rst_n reaches only its reset synchronizer, bounded by one reg_clk period"
dict set reasons func "set_max_delay clk reg_clk" \
    "clk and reg_clk are asynchronous. One clk period keeps each held register word ahead of its synchronized request or acknowledge."
dict set reasons func "set_false_path clk reg_clk" \
    "The crossing has no hold relation, since the edges of the two clocks drift"
dict set reasons func "set_false_path reg_rst_n rst_n" \
    "Hold is meaningless for a reset input that has no clock"

dict set reasons shift "set_case_analysis scan_en" \
    "Shift runs with scan enabled"
dict set reasons shift "set_case_analysis test_mode" \
    "Shift runs with every clock gate open and the reset synchronizers bypassed"
dict set reasons shift "set_max_delay rst_n" \
    "Through the bypass, rst_n resets the clk domain directly. One shift period bounds its spread."
dict set reasons shift "set_max_delay reg_rst_n" \
    "Through the bypass, reg_rst_n resets the reg_clk domain directly. One shift period bounds its spread."
dict set reasons shift "set_max_delay reg_rst_n rst_n" \
    "Through the bypass, each reset drives its own domain directly. One shift period bounds its spread."
dict set reasons shift "set_max_delay clk reg_clk" \
    "The shift trees are not balanced, so the register port crossing keeps its functional bound"
dict set reasons shift "set_false_path clk reg_clk" \
    "The crossing has no hold relation, since the two trees are unrelated"
dict set reasons shift "set_false_path reg_rst_n rst_n" \
    "Hold is meaningless for a reset input that has no clock"

set exceptions {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
                set_disable_timing set_clock_groups set_clock_sense set_data_check}

# Commands as written, continuation lines joined
set file [open $written]
set commands {}
set command ""
foreach line [split [string trimright [read $file] "\n"] "\n"] {
    append command $line "\n"
    if {![string match {*\\} $line]} {
        lappend commands $command
        set command ""
    }
}
close $file

set output [open $::env(VIEWS_SDC) w]
puts $output "# geoduck_res constraints of mode $mode for the hand-off views"
puts $output "# Resolved on the final layout from $source with both corners"
puts $output "# loaded. Port budgets count from the -reference_pin register, the one"
puts $output "# nearest the mean clock arrival. Port drivers are the budgets' own, and"
puts $output "# the coefficient outputs keep the budget of that file."
set missing 0
foreach command $commands {
    set name [lindex [split [string trim $command]] 0]
    if {$name in $exceptions} {
        set objects [lsort -unique [regexp -all -inline {\{[^{}]+\}} $command]]
        set key [string trim "$name [string map {\{ {} \} {}} [join $objects]]"]
        if {![dict exists $reasons $mode $key]} {
            puts "VIEWS FAIL sdc/$mode: no reason for $key"
            incr missing
            continue
        }
        puts $output "# [dict get $reasons $mode $key]"
    } elseif {[string match {set_timing_derate -cell_delay*fakeram*} $command] && ![info exists derated]} {
        puts $output "# The fakeram views are typical only, so their delays take a 10% derate"
        set derated 1
    }
    puts -nonewline $output $command
}
close $output
file delete $written
if {$missing} {
    exit 1
}
