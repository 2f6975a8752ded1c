# ==========================================================================
# scan_swap.tcl
# Scan flop replacement ahead of placement
# ==========================================================================

# The flow sources hooks inside a procedure
global scan_block

set scan_block [ord::get_db_block]
set db         [ord::get_db]

# Synchronizer first stages from the hierarchical netlist. The synthesized
# module name carries the instance path, and every synchronizer must give
# exactly one first stage below.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set sync_paths {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^module \\(?:sync_cell|reset_sync)\$[^.]+\.(\S+)} $line -> path]} {
        lappend sync_paths $path
    }
}
close $netlist

# Clock source of a net, through clock gates and buffers
proc clock_root {net} {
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

# Flops to replace, by clock domain
set excluded {}
set unmatched {}
array set domain {}
foreach inst [$scan_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
            lappend unmatched "[$inst getName] $master"
        }
        continue
    }
    set name [$inst getName]
    set first_stage 0
    set dotted [string map {\\ {} / .} $name]
    foreach path $sync_paths {
        if {[string match "$path.stage1*" $dotted]} {
            set first_stage 1
        }
    }
    if {$first_stage} {
        lappend excluded $name
        continue
    }
    lappend domain([clock_root [[$inst findITerm CLK] getNet]]) $name
}
if {[llength $excluded] != [llength $sync_paths]} {
    error "found [llength $excluded] synchronizer first stages for [llength $sync_paths] synchronizers"
}
if {[llength $unmatched] > 0} {
    error "sequential cells without a scan replacement: [join $unmatched {, }]"
}
foreach root [array names domain] {
    if {$root ni {clk reg_clk}} {
        error "[llength $domain($root)] flops are clocked from $root"
    }
}

# Chains per domain, at most 1,000 flops each, from the scan ports
set chain_count 0
while {[$scan_block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
set small_chains 0
foreach root [array names domain] {
    if {$root ne "clk"} {
        set chains($root) [expr {int(ceil([llength $domain($root)] / 1000.0))}]
        incr small_chains $chains($root)
    }
}
if {![info exists domain(clk)]} {
    error "no flops found on clk"
}
set chains(clk) [expr {$chain_count - $small_chains}]
# Too few scan ports is reported and the chains run long, because the
# order is replaced when the chains are stitched
if {[llength $domain(clk)] > 1000 * $chains(clk)} {
    puts "SCAN WARNING [llength $domain(clk)] clk flops need\
        [expr {int(ceil([llength $domain(clk)] / 1000.0))}] chains of 1,000, the ports give $chains(clk)"
}

# Replacement, with SE on scan_en and SI on the previous flop of the chain
# in name order. The order is provisional and scan_out stays unconnected
# until the chains are stitched by location.
set scan_enable [[$scan_block findBTerm scan_en] getNet]
set chain 0
foreach root [lsort [array names domain]] {
    set names [lsort -dictionary $domain($root)]
    set length [expr {int(ceil([llength $names] / double($chains($root))))}]
    set position 0
    foreach name $names {
        if {$position % $length == 0} {
            set port [$scan_block findBTerm "scan_in\[$chain\]"]
            set previous [$port getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $scan_block "scan_in\[$chain\]"]
                $port connect $previous
            }
            puts "SCAN chain $chain on $root from $name"
            incr chain
        }
        set inst [$scan_block findInst $name]
        regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour
        set clock  [[$inst findITerm CLK] getNet]
        set data   [[$inst findITerm D] getNet]
        set output [[$inst findITerm QN] getNet]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $scan_block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm D]   connect $data
        [$inst findITerm SE]  connect $scan_enable
        [$inst findITerm SI]  connect $previous
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $scan_block "${name}_scan_qn"]
        }
        [$inst findITerm QN]  connect $output
        set previous $output
        incr position
    }
}

# Figures
foreach root [lsort [array names domain]] {
    puts "SCAN [format %6d [llength $domain($root)]] flops on $root in $chains($root) chains"
}
puts "SCAN [format %6d [llength $excluded]] synchronizer first stages kept: [join $excluded {, }]"
