# ==========================================================================
# port_budget.tcl
# Output budget of the coefficient links as read
# ==========================================================================

# Stands in for sign-off's port budget of the revision, which its sdc check
# does not apply (run 19). Every coefficient output must carry at least
# 470 ps of -max output delay in the SDC as read.
set repository [file normalize [file join [file dirname [info script]] ..]]
set sdc    [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$repository/constraints/func_revision.sdc"}]
set budget 470.0

proc stop {text} {
    puts "PORT BUDGET FAIL $text"
    exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    stop "no database given or found"
}
if {![info exists ::env(CHECK_LIBS)] || ![llength $::env(CHECK_LIBS)]} {
    stop "no Liberty files given by CHECK_LIBS"
}
foreach library $::env(CHECK_LIBS) {
    if {![file readable $library] || [catch {read_liberty $library} message]} {
        stop "cannot read $library"
    }
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    stop "read_db: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop "read_sdc $sdc: $message"
}

# --------------------------------------------------------------------------
# Output delay of each port
# --------------------------------------------------------------------------

set ports [get_ports -quiet -filter "direction == output" {l2_* l1_*}]
if {![llength $ports]} {
    stop "no coefficient outputs in the design"
}
set report [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] port_budget_[pid].rpt]
report_checks -to $ports -path_delay max -group_path_count [llength $ports] \
    -endpoint_path_count 1 > $report
set channel [open $report]
set text [read $channel]
close $channel
file delete $report

array unset delay
set endpoint ""
foreach line [split $text "\n"] {
    if {[regexp {^Endpoint: (\S+) \(output port} $line -> name]} {
        set endpoint $name
    } elseif {$endpoint ne "" && [regexp {^\s*(-?[0-9.]+)\s+\S+\s+output external delay} $line -> value]} {
        set delay($endpoint) [expr {-$value}]
        set endpoint ""
    }
}

set short {}
set unread {}
foreach port $ports {
    set name [get_full_name $port]
    if {![info exists delay($name)]} {
        lappend unread $name
    } elseif {$delay($name) < $budget - 0.01} {
        lappend short "$name $delay($name)"
    }
}
if {[llength $unread]} {
    stop "[llength $unread] of [llength $ports] outputs without a timed path: [lrange $unread 0 2]"
}
if {[llength $short]} {
    stop "[llength $short] of [llength $ports] outputs under $budget ps: [lrange $short 0 2]"
}
puts "PORT BUDGET PASS [llength $ports] coefficient outputs with at least $budget ps ($sdc)"
