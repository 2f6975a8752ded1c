# ==========================================================================
# scan_stitch.tcl
# Scan chain stitching by location after global placement
# ==========================================================================

# The flow sources hooks inside a procedure
global stitch_block

set stitch_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock port of a net, through clock gates and buffers
proc stitch_clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [[$inst getMaster] getName]
        }
        set net [$input getNet]
    }
    return "too deep"
}

# Scan flops by clock domain, with their placed centres
array set domain {}
foreach inst [$stitch_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend domain([stitch_clock_root [[$inst findITerm CLK] getNet]]) [list $inst $x $y]
}
foreach root [array names domain] {
    if {$root ni {clk reg_clk}} {
        error "[llength $domain($root)] scan flops are clocked from $root"
    }
}

# Ports: chains 0 to 14 on clk and 15 on reg_clk
set chain_count 0
while {[$stitch_block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count != 16} {
    error "expected 16 scan_in ports, found $chain_count"
}
set ports(clk)     [list 0 15]
set ports(reg_clk) [list 15 1]

# Old scan connections, and the constant on scan_out from the RTL: a tie
# cell, possibly behind a buffer
foreach root [array names domain] {
    foreach flop $domain($root) {
        [[lindex $flop 0] findITerm SI] disconnect
    }
}
proc stitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc stitch_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
            return 0
        }
    }
    return 1
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$stitch_block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        continue
    }
    set constant {}
    set driver [stitch_driver $net]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend constant $driver
        set driver [stitch_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a tie cell"
    }
    lappend constant $driver
    $port disconnect
    foreach inst $constant {
        if {[stitch_unused $inst]} {
            foreach iterm [$inst getITerms] {
                set used [$iterm getNet]
                $iterm disconnect
                if {$used ne "NULL" && [llength [$used getITerms]] == 0 && [llength [$used getBTerms]] == 0} {
                    odb::dbNet_destroy $used
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}

# Each scan port meets the chain through its own buffer at the pin, as
# buffer_ports gives every other port. The scan ports have no loads when
# buffer_ports runs, so it leaves them out.
proc stitch_port_buffer {kind chain net} {
    global stitch_block
    set port [$stitch_block findBTerm "${kind}\[$chain\]"]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
    set buffer [odb::dbInst_create $stitch_block $master "${kind}_buffer_$chain"]
    set buffered [odb::dbNet_create $stitch_block "${kind}_buffered_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    if {$kind eq "scan_out"} {
        $port connect $buffered
    }

    set pin  [lindex [$port getBPins] 0]
    set box  [$pin getBBox]
    set core [$stitch_block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffered
}

# Flop clocked through a clock gate
proc stitch_gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [stitch_driver $net]
        if {$driver eq ""} {
            return 0
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Chains in bands along the block, with equal counts. Each chain runs east
# through the lower half of its band and back west through the upper
# half, so that both its ends lie near the scan ports on the west edge.
# The flops at the two ends are port registers, which must lie within
# 44.4 ps of the mean arrival, and a gated branch is balanced only to its
# gate's net: on run 30 chain ends on source ring entries arrived 94.8 ps
# after the mean at SS. The first and the last ungated flop of each chain
# are therefore moved to its ends.
foreach root [lsort [array names domain]] {
    lassign $ports($root) first chains
    set flops [lsort -real -index 2 $domain($root)]
    set total [llength $flops]
    if {$total > 1000 * $chains} {
        error "$total $root flops do not fit $chains chains of 1,000"
    }
    for {set band 0} {$band < $chains} {incr band} {
        set start [expr {$band * $total / $chains}]
        set end   [expr {($band + 1) * $total / $chains - 1}]
        set members [lrange $flops $start $end]
        set half [expr {[llength $members] / 2}]
        set outward [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set homeward [lsort -real -decreasing -index 1 [lrange $members $half end]]
        set members [concat $outward $homeward]
        set head -1
        set tail -1
        for {set index 0} {$index < [llength $members]} {incr index} {
            if {![stitch_gated [lindex $members $index 0]]} {
                if {$head < 0} {
                    set head $index
                }
                set tail $index
            }
        }
        if {$head < 0 || $head == $tail} {
            error "chain [expr {$first + $band}] has fewer than two ungated flops"
        }
        set head_member [lindex $members $head]
        set tail_member [lindex $members $tail]
        set members [lreplace $members $tail $tail]
        set members [lreplace $members $head $head]
        set members [concat [list $head_member] $members [list $tail_member]]

        set chain [expr {$first + $band}]
        set previous [[$stitch_block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $stitch_block "scan_in\[$chain\]"]
            [$stitch_block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        set previous [stitch_port_buffer scan_in $chain $previous]
        foreach member $members {
            set inst [lindex $member 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $stitch_block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }
        stitch_port_buffer scan_out $chain $previous
        puts "SCAN chain $chain on $root: [llength $members] flops"
    }
}
