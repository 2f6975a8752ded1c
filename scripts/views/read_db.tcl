#======================================================================
# read_db.tcl
# Read-back of the routed database
#======================================================================

proc stop {text} {
    puts "VIEWS FAIL odb: $text"
    exit 1
}

if {[catch {read_db $::env(VIEWS_DB)} message]} {
    stop $message
}
set block [ord::get_db_block]
if {[$block getName] ne "geoduck_res"} {
    stop "block [$block getName], not geoduck_res"
}

# Every net with two or more pins carries routing
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    stop "$unrouted nets without routing"
}
puts [format "VIEWS PASS odb: geoduck_res, %d instances, %d nets, every net of two or more pins routed" \
    [llength [$block getInsts]] [llength [$block getNets]]]
