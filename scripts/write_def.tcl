#======================================================================
# write_def.tcl
# DEF of a database for streaming
#======================================================================

# Run from the repository root:
#   CHECK_DB=PATH CHECK_DEF=PATH openroad -no_init -exit scripts/write_def.tcl

if {![info exists ::env(CHECK_DB)] || ![info exists ::env(CHECK_DEF)]} {
    puts "FAIL  def: CHECK_DB and CHECK_DEF must be given"
    exit 1
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    puts "FAIL  def: $::env(CHECK_DB) cannot be read: $message"
    exit 1
}
write_def $::env(CHECK_DEF)
