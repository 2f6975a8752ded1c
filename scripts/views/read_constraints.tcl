#======================================================================
# read_constraints.tcl
# Read-back of one mode's constraints on the gate netlist
#======================================================================

set mode $::env(VIEWS_MODE)

proc stop {text} {
    puts "VIEWS FAIL sdc/$::mode: $text"
    exit 1
}

foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design geoduck_res

#----------------------------------------------------------------------
# Netlist ports against the pin order
#----------------------------------------------------------------------

set file [open $::env(VIEWS_PIN_ORDER)]
set ports 0
foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {![llength [get_ports -quiet [lindex $line 4]]]} {
        stop "port [lindex $line 4] of the pin order is not in the netlist"
    }
    incr ports
}
close $file
if {$ports != [llength [get_ports *]]} {
    stop "[llength [get_ports *]] ports in the netlist, $ports in the pin order"
}

#----------------------------------------------------------------------
# Constraints
#----------------------------------------------------------------------

sta::redirect_string_begin
set failed [catch {read_sdc $::env(VIEWS_SDC)} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    stop $message
}
if {[regexp {Warning[^\n]*} $log found]} {
    stop $found
}

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_property $clock name]
}
set clocks [lsort $clocks]
if {$clocks ne {clk reg_clk}} {
    stop "clocks $clocks, not clk and reg_clk"
}

#----------------------------------------------------------------------
# Coefficient budget
#----------------------------------------------------------------------

# In the functional mode the users get the sign-off budget of the
# coefficient outputs, never the flow's repair target
set coefficients 0
if {[info exists ::env(VIEWS_COEFFICIENT_DELAY)] && $::env(VIEWS_COEFFICIENT_DELAY) ne ""} {
    set budget $::env(VIEWS_COEFFICIENT_DELAY)
    set file [open $::env(VIEWS_SDC)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_output_delay (\S+) .*-max .*\[get_ports \{(l[12]_\S+)\}\]} $line -> delay port]} {
            if {$delay != $budget} {
                stop "output delay of $port is $delay ps, not $budget"
            }
            incr coefficients
        }
    }
    close $file
    if {!$coefficients} {
        stop "no output delay on the coefficient links"
    }
}

puts [format "VIEWS PASS sdc/%s: netlist of %d instances with the %d ports of the pin order, clocks %s, %d coefficient output budgets checked" \
    $mode [llength [get_cells *]] $ports [join $clocks " and "] $coefficients]
