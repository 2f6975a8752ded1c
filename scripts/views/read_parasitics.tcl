#======================================================================
# read_parasitics.tcl
# Read-back of one corner's parasitics on the gate netlist
#======================================================================

set corner $::env(VIEWS_CORNER)

proc stop {text} {
    puts "VIEWS FAIL spef/$::corner: $text"
    exit 1
}

foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design geoduck_res
read_sdc $::env(VIEWS_SDC)

#----------------------------------------------------------------------
# Parasitics
#----------------------------------------------------------------------

sta::redirect_string_begin
set failed [catch {read_spef $::env(VIEWS_SPEF)} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    stop $message
}
if {[regexp {Warning[^\n]*} $log found]} {
    stop $found
}

# Drivers of nets without loads carry no parasitics (unread inputs, clock
# load cells, unused SRAM outputs), so only loaded nets count
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]} {
    stop "no annotation report"
}
set unloaded 0
foreach line [split $log "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        stop "unannotated driver $name is not in the netlist"
    }
    if {[llength $net] && $net ne "NULL"
        && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]} {
        stop "driver $name of a loaded net has no parasitics"
    }
    incr unloaded
}
if {$unloaded != $unannotated} {
    stop "$unannotated unannotated drivers reported, $unloaded listed"
}

#----------------------------------------------------------------------
# Slack with the functional constraints
#----------------------------------------------------------------------

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "VIEWS PASS spef/%s: every loaded net annotated (%d unloaded drivers), worst setup %.1f ps, worst hold %.1f ps" \
    $corner $unloaded $setup $hold]
