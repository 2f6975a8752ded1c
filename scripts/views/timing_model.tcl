#======================================================================
# timing_model.tcl
# Liberty timing model of the block at one corner
#======================================================================

set repository [file normalize [file join [file dirname [info script]] ../..]]
set corner $::env(VIEWS_CORNER)

# Only this corner's libraries are loaded. With both, the fast model took
# the slow clock-to-output and hid hold misses at the top.
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)

#----------------------------------------------------------------------
# Functional constraints
#----------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell to every arc, so
# the model is written without port drivers
set ::env(OMIT_PORT_DRIVER) 1
unset -nocomplain ::env(COEFFICIENT_OUTPUT_DELAY)
set ::clock_tree_built 1
read_sdc $repository/$::env(VIEWS_FUNC_SDC)

# Read after set_load, which would otherwise leave the port nets mistimed
read_spef $::env(VIEWS_SPEF)

# The model takes the source latency in, and the block has none
set_clock_latency -source 0 [all_clocks]

#----------------------------------------------------------------------
# Model
#----------------------------------------------------------------------

# No timing report runs ahead of the model. After one, a trial model gave
# a clock-to-output 18 ps above the flat timing without derates.
set model $::env(VIEWS_LIBERTY).model
write_timing_model -library_name geoduck_res_$corner -cell_name geoduck_res $model

set file [open $model]
set text [read $file]
close $file
file delete $model

set output [open $::env(VIEWS_LIBERTY) w]
puts $output "/* geoduck_res timing model, $corner corner, func mode, from [file tail $::env(VIEWS_DB)]."
puts $output "   The SRAM timing inside rests on typical-only fakeram views, which sign-off"
puts $output "   derates by 10%, so every arc through an SRAM is an estimate."
puts $output "   Written without port drivers."
puts $output "   Delays carry no derate, and clock-to-output arcs hold the late value only. */"
puts -nonewline $output $text
close $output
