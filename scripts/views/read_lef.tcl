#======================================================================
# read_lef.tcl
# Read-back of the LEF abstract against the pin order
#======================================================================

proc stop {text} {
    puts "VIEWS FAIL lef: $text"
    exit 1
}

if {[catch {read_lef $::env(VIEWS_TECH_LEF)} message]} {
    stop "technology LEF: $message"
}
utl::teeStringBegin
set failed [catch {read_lef $::env(VIEWS_LEF)} message]
set log [utl::teeStringEnd]
if {$failed} {
    stop $message
}
if {[regexp {\[(WARNING|ERROR) ODB-[0-9]+\][^\n]*} $log found]} {
    stop $found
}

#----------------------------------------------------------------------
# Macro
#----------------------------------------------------------------------

set master [[ord::get_db] findMaster geoduck_res]
if {$master eq "NULL"} {
    stop "no macro geoduck_res"
}
if {![$master isBlock]} {
    stop "geoduck_res is not of class BLOCK"
}
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {$width <= 0 || $height <= 0} {
    stop "size $width x $height"
}

set signals 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}

#----------------------------------------------------------------------
# Pin order
#----------------------------------------------------------------------

# Each port of the order is a pin of the abstract, with a shape on the
# named layer that holds the point given
set file [open $::env(VIEWS_PIN_ORDER)]
set ports 0
foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] ni {5 6}} {
        stop "pin order line '$line' has not 5 or 6 fields"
    }
    lassign $line side layer x y name
    incr ports
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        stop "port $name of the pin order is no pin of the abstract"
    }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set found 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $layer
                && [$box xMin] <= $x && $x <= [$box xMax]
                && [$box yMin] <= $y && $y <= [$box yMax]} {
                set found 1
            }
        }
    }
    if {!$found} {
        stop "pin $name has no shape on $layer at the pin order's point"
    }
}
close $file

if {$ports != $signals} {
    stop "$signals signal pins in the abstract, $ports ports in the pin order"
}
puts [format "VIEWS PASS lef: geoduck_res %.3f x %.3f um, %d signal pins, each at its place in the pin order" \
    $width $height $signals]
