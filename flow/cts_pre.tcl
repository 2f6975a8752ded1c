# ==========================================================================
# cts_pre.tcl
# SRAM clocks taken off and top part of clk placed
# ==========================================================================

# The tree builder puts every macro on a macro tree of its own, clocked
# well ahead of the registers. The SRAM clock pins are disconnected here
# and hung on the register tree by cts_post.tcl.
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
    lappend sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "CTS [llength $sram_clocks] SRAM clock pins taken off the tree"

# Spine, tree and taps of clk
source [file join [file dirname [info script]] clock_top.tcl]
