#======================================================================
# write_netlist.tcl
# Gate-level netlist of a database for the scan shift check
#======================================================================

# Run from the repository root:
#   CHECK_DB=PATH CHECK_NETLIST=PATH openroad -no_init -exit scripts/write_netlist.tcl

if {![info exists ::env(CHECK_DB)] || ![info exists ::env(CHECK_NETLIST)]} {
    puts "FAIL  netlist: CHECK_DB and CHECK_NETLIST must be given"
    exit 1
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    puts "FAIL  netlist: $::env(CHECK_DB) cannot be read: $message"
    exit 1
}
write_verilog $::env(CHECK_NETLIST)
