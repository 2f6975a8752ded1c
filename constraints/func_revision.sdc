#======================================================================
# func_revision.sdc
# Functional mode constraints of the I/O revision
#======================================================================

source [file join [file dirname [info script]] func.sdc]

#----------------------------------------------------------------------
# clk interfaces
#----------------------------------------------------------------------

# Coefficient links, now read by an entropy coder without an input
# register stage. The ready inputs keep their 355 ps from func.sdc.
set ports [get_ports {l2_data l2_valid l2_last l2_refresh l1_data l1_valid l1_last}]
set_output_delay {*}$core_clock -max 470 $ports
set_output_delay {*}$core_clock -min   0 $ports
