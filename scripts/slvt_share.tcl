#======================================================================
# slvt_share.tcl
# SLVT share of standard cells, at most 25%
#======================================================================

# Run from the repository root, on a netlist or a database:
#   CHECK_INPUT=PATH openroad -no_init -exit scripts/slvt_share.tcl

if {![info exists ::env(CHECK_INPUT)] || ![file exists $::env(CHECK_INPUT)]} {
    puts "FAIL  slvt_share       no input given by CHECK_INPUT, or the file is missing"
    exit 1
}
set input $::env(CHECK_INPUT)

# Netlists are linked against the platform's views of every flavour
if {[file extension $input] eq ".odb"} {
    set failed [catch {read_db $input} message]
} else {
    set lef $::env(FLOW_HOME)/platforms/asap7/lef
    set failed [catch {
        read_lef $lef/asap7_tech_1x_201209.lef
        foreach flavour {R L SL SRAM} {
            read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        }
        foreach macro [glob $lef/fakeram*.lef] {
            read_lef $macro
        }
        read_verilog $input
        link_design geoduck_res
    } message]
}
if {$failed} {
    puts "FAIL  slvt_share       $input cannot be read: $message"
    exit 1
}

# Count by flavour, fill and taps aside
set counts {R 0 L 0 SL 0 SRAM 0}
set other 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        incr other
    }
}

set total [expr {[tcl::mathop::+ {*}[dict values $counts]] + $other}]
if {$total == 0} {
    puts "FAIL  slvt_share       $input holds no standard cell"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set status [expr {$share <= 25.0 ? "PASS" : "FAIL"}]
puts [format "%-4s  slvt_share       %.1f%% (%d SLVT of %d cells; RVT %d, LVT %d, SRAM %d, other %d; at most 25%%)" \
    $status $share [dict get $counts SL] $total [dict get $counts R] [dict get $counts L] \
    [dict get $counts SRAM] $other]
exit [expr {$status eq "PASS" ? 0 : 1}]
