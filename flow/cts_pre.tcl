# ==========================================================================
# cts_pre.tcl
# SRAM clock gates taken off and top part of clk placed
# ==========================================================================

# Each SRAM clock pin is driven by the clock gate of its wrapper. The tree
# builder would put the gates on a gate tree of their own, well ahead of the
# registers, so their clock pins are taken off here and hung on the register
# tree by cts_post.tcl, with the macro left on the gate's output.
global sram_clocks

source [file join [file dirname [info script]] rc.tcl]

set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "macro [$inst getName] has no connected clk pin"
    }
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clk pin of macro [$inst getName] is not driven by a clock gate"
    }
    if {[llength [[$pin getNet] getITerms]] != 2} {
        error "clock gate [$gate getName] drives more than macro [$inst getName]"
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] eq "NULL"} {
        error "clock gate [$gate getName] has no connected CLK pin"
    }
    lappend sram_clocks [list [$inst getName] [$gate getName] [[$gate_clock getNet] getName]]
    $gate_clock disconnect
}
puts "CTS [llength $sram_clocks] SRAM clock gates taken off the tree"

# Spine, tree and taps of clk
source [file join [file dirname [info script]] clock_top.tcl]
