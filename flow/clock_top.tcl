# ==========================================================================
# clock_top.tcl
# Spine, binary tree and taps of clk
# ==========================================================================

global clock_taps clock_tap_width clock_core_x
global top_block top_master site_width cell_width segment_limit

set top_block  [ord::get_db_block]
set top_dbu    [$top_block getDbUnitsPerMicron]
set top_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$top_master eq "NULL"} {
    error "BUFx12f_ASAP7_75t_L not found"
}
set core          [$top_block getCoreArea]
set clock_core_x  [$core xMin]
set core_width    [expr {[$core xMax] - [$core xMin]}]
set levels        4
set tap_count     [expr {1 << $levels}]
set segment_limit [expr {140 * $top_dbu}]

# --------------------------------------------------------------------------
# Rows and M6 gap for the buffers
# --------------------------------------------------------------------------

set straps {}
foreach net [$top_block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
                continue
            }
            if {[$wire xMax] - [$wire xMin] > $core_width / 2} {
                lappend straps [list [$wire yMin] [$wire yMax]]
            }
        }
    }
}
set straps [lsort -integer -index 0 -unique $straps]
if {[llength $straps] < 2} {
    error "no M6 straps found across the core"
}

# Rows that run the whole length, macros having cut the others
array set row_width {}
array set row_orient {}
foreach row [$top_block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    set box   [$row getBBox]
    if {![info exists row_width($row_y)]} {
        set row_width($row_y) 0
    }
    incr row_width($row_y) [expr {[$box xMax] - [$box xMin]}]
    set row_orient($row_y) [$row getOrient]
}
set row_height [[[lindex [$top_block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$top_block getRows] 0] getSite] getWidth]

# Bands of such rows next to each other. The band nearest the middle of
# the core that has room for five rows of buffers is taken.
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set bands {}
set band  {}
foreach row_y [lsort -integer [array names row_width]] {
    if {$row_width($row_y) <= $core_width - $site_width} {
        continue
    }
    if {[llength $band] > 0 && $row_y != [lindex $band end 0] + $row_height} {
        lappend bands $band
        set band {}
    }
    lappend band [list $row_y $row_orient($row_y)]
}
lappend bands $band
set rows ""
foreach band $bands {
    if {[llength $band] < 5} {
        continue
    }
    set distance [expr {abs(([lindex $band 0 0] + [lindex $band end 0]) / 2 - $middle_y)}]
    if {$rows eq "" || $distance < $best_distance} {
        set rows $band
        set best_distance $distance
    }
}
if {$rows eq ""} {
    error "no five rows next to each other run the whole length of the core"
}
set row_count [llength $rows]
set band_low  [lindex $rows 0 0]
set band_high [expr {[lindex $rows end 0] + $row_height}]

# M6 gap nearest the band, for the east-west runs
set channel ""
for {set i 1} {$i < [llength $straps]} {incr i} {
    set low  [lindex $straps [expr {$i - 1}] 1]
    set high [lindex $straps $i 0]
    if {$high - $low < 2 * $top_dbu} {
        continue
    }
    set distance [expr {abs(($low + $high - $band_low - $band_high) / 2)}]
    if {$channel eq "" || $distance < [lindex $channel 2]} {
        set channel [list $low $high $distance]
    }
}
lassign $channel channel_low channel_high
set cell_width [$top_master getWidth]
puts [format "CLOCK %d rows at %.2f to %.2f um, M6 gap %.2f to %.2f um" $row_count \
    [expr {$band_low / double($top_dbu)}] [expr {$band_high / double($top_dbu)}] \
    [expr {$channel_low / double($top_dbu)}] [expr {$channel_high / double($top_dbu)}]]

# --------------------------------------------------------------------------
# Buffers
# --------------------------------------------------------------------------

# Each group of buffers gets its own row of the band, so that buffers at
# the same x never overlap. Rows are taken from the middle of the band.
set row_order {}
for {set i 0} {$i < $row_count} {incr i} {
    set offset [expr {($i + 1) / 2 * ($i % 2 ? 1 : -1)}]
    lappend row_order [lindex $rows [expr {($row_count - 1) / 2 + $offset}]]
}
set next_row 0

proc clock_buffer {name row x input} {
    global top_block top_master clock_core_x site_width cell_width
    set inst [odb::dbInst_create $top_block $top_master $name]
    set net  [odb::dbNet_create $top_block ${name}_net]
    $net setSigType CLOCK
    set left [expr {$clock_core_x + round(($x - $cell_width / 2 - $clock_core_x) / double($site_width)) * $site_width}]
    $inst setOrient [lindex $row 1]
    $inst setLocation $left [lindex $row 0]
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

# Buffers at equal steps from x_from to x_to, the last one at x_to
proc clock_run {name row x_from x_to input} {
    global segment_limit
    set steps [expr {max(1, int(ceil(abs($x_to - $x_from) / double($segment_limit))))}]
    for {set step 1} {$step < $steps} {incr step} {
        set x [expr {$x_from + ($x_to - $x_from) * $step / double($steps)}]
        set input [clock_buffer ${name}_repeater_$step $row $x $input]
    }
    return [clock_buffer $name $row $x_to $input]
}

set clock_port [$top_block findBTerm clk]
if {$clock_port eq "NULL"} {
    error "port clk not found"
}
set clock_net [$clock_port getNet]

# Spine from the west pin to the middle
set middle_x  [expr {$clock_core_x + $core_width / 2.0}]
set port_x    [expr {$clock_core_x + $cell_width}]
set port_net  [clock_buffer clock_port_buffer [lindex $row_order $next_row] $port_x $clock_net]
set spine_net [clock_run clock_root [lindex $row_order $next_row] $port_x $middle_x $port_net]
incr next_row

# Binary tree along the length. A node at level k sits in the middle of
# its own part of the core, 1/2^(k+2) of the width from its parent.
set nodes [list [list $spine_net $middle_x {}]]
for {set level 1} {$level <= $levels} {incr level} {
    set step     [expr {$core_width / double(1 << ($level + 1))}]
    set children {}
    set index    0
    foreach node $nodes {
        lassign $node net x ancestors
        foreach side {-1 1} {
            set name [expr {$level == $levels ? "clock_tap_$index" : "clock_level_${level}_$index"}]
            set child [clock_run $name [lindex $row_order $next_row] $x [expr {$x + $side * $step}] $net]
            lappend children [list $child [expr {$x + $side * $step}] [concat $ancestors [list [$net getName]]]]
            incr index
        }
    }
    set nodes $children
    incr next_row
}

# Level counts above every tap are equal by construction
set clock_taps {}
foreach node $nodes {
    lassign $node net x ancestors
    lappend clock_taps [list [$net getName] [concat [list [$clock_net getName] [$port_net getName]] $ancestors]]
}
set clock_tap_width [expr {$core_width / double($tap_count)}]
puts "CLOCK [llength $clock_taps] taps of [format %.1f [expr {$clock_tap_width / $top_dbu}]] um"

# --------------------------------------------------------------------------
# Sinks to taps by location
# --------------------------------------------------------------------------

set moved 0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match clock_port_buffer* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set tap [expr {int((([$box xMin] + [$box xMax]) / 2 - $clock_core_x) / $clock_tap_width)}]
    set tap [expr {min(max($tap, 0), $tap_count - 1)}]
    $iterm disconnect
    $iterm connect [$top_block findNet [lindex $clock_taps $tap 0]]
    incr moved
}
puts "CLOCK $moved sinks moved to the taps"

# --------------------------------------------------------------------------
# Routing rule and tree builder roots
# --------------------------------------------------------------------------

# Double spacing on the nets above the taps, at the default width. The
# router runs them on M4 and M5 (run 25: 4,003 of 4,135 um, 16 um on M6
# and M7). On M6 and M7 the deck allows no even multiple of the 32 nm
# width (M6.W.3, M7.W.3) and the technology's width table gives 160 nm as
# the next width, so a wider rule buys nothing there.
create_ndr -name clock_top -spacing {M2:M7 *2}
foreach net [$top_block getNets] {
    if {[string match clock_*_net [$net getName]] && ![string match clock_tap_* [$net getName]]} {
        assign_ndr -ndr clock_top -net [$net getName]
    }
}

# The builder is given the taps, the gated nets and reg_clk as roots.
# Without the list it would buffer the spine and the tree again. The SRAM
# gates, off the tree until cts_post.tcl, are left out.
set roots {}
foreach tap $clock_taps {
    lappend roots [lindex $tap 0]
}
foreach inst [$top_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend roots [$gated getName]
        }
    }
}
lappend roots [[[$top_block findBTerm reg_clk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $roots]]
puts "CLOCK [llength $roots] roots given to the tree builder"
