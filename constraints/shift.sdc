#======================================================================
# shift.sdc
# Scan shift mode constraints of the residual engine
#======================================================================

source /opt/signoff/sdc.tcl

#----------------------------------------------------------------------
# Clocks
#----------------------------------------------------------------------

create_clock -name clk     -period 10000.0 [get_ports clk]
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#----------------------------------------------------------------------
# Mode
#----------------------------------------------------------------------

# Shift runs with scan enabled, every clock gate open and the reset
# synchronizers bypassed
set_case_analysis 1 [get_ports {test_mode scan_en}]

#----------------------------------------------------------------------
# Variation
#----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakeram views are typical only, so their delays take a 10% derate
set fakerams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $fakerams
set_timing_derate -late  1.10 -cell_delay $fakerams

#----------------------------------------------------------------------
# Port environment
#----------------------------------------------------------------------

# Timing views are written with OMIT_PORT_DRIVER=1, because
# write_timing_model adds the driver's delay to every arc
if {![info exists ::env(OMIT_PORT_DRIVER)] || !$::env(OMIT_PORT_DRIVER)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 5 [all_outputs]

#----------------------------------------------------------------------
# clk interfaces
#----------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

# Scan chains 0 to 14
set ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay  {*}$core_clock -max 2000 $ports
set_input_delay  {*}$core_clock -min    0 $ports
set ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_clock -max 2000 $ports
set_output_delay {*}$core_clock -min    0 $ports

# Streams and coefficient links
set ports [get_ports {source_tdata source_tvalid source_tlast source_tuser base_tdata base_tvalid base_tlast
                      temporal_in_tdata temporal_in_tvalid temporal_in_tlast temporal_out_tready l2_ready l1_ready}]
set_input_delay  {*}$core_clock -max 2000 $ports
set_input_delay  {*}$core_clock -min    0 $ports
set ports [get_ports {source_tready base_tready temporal_in_tready temporal_out_tdata temporal_out_tvalid temporal_out_tlast
                      l2_data l2_valid l2_last l2_refresh l1_data l1_valid l1_last}]
set_output_delay {*}$core_clock -max 2000 $ports
set_output_delay {*}$core_clock -min    0 $ports

#----------------------------------------------------------------------
# reg_clk interfaces
#----------------------------------------------------------------------

set register_clock [at_mean_arrival reg_clk]

# Scan chain 15
set ports [get_ports {scan_in[15]}]
set_input_delay  {*}$register_clock -max 2000 $ports
set_input_delay  {*}$register_clock -min    0 $ports
set ports [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -max 2000 $ports
set_output_delay {*}$register_clock -min    0 $ports

# Register port
set ports [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_input_delay  {*}$register_clock -max 2000 $ports
set_input_delay  {*}$register_clock -min    0 $ports
set ports [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register_clock -max 2000 $ports
set_output_delay {*}$register_clock -min    0 $ports

#----------------------------------------------------------------------
# Asynchronous resets
#----------------------------------------------------------------------

# Through the bypass, rst_n resets the clk domain directly in test mode.
# One shift period bounds its spread to every register of the domain.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# Hold is meaningless for an input that has no clock
set_false_path -hold -from [get_ports rst_n]

# Through the bypass, reg_rst_n resets the reg_clk domain directly in
# test mode, with the same bound
set_max_delay -ignore_clock_latency 10000 -from [get_ports reg_rst_n]
# Hold is meaningless for an input that has no clock
set_false_path -hold -from [get_ports reg_rst_n]

#----------------------------------------------------------------------
# Register port crossing
#----------------------------------------------------------------------

# The shift clocks share a period, but the two trees are not balanced
# against each other. The register port crossing keeps its functional
# bound of one clk period, and no chain crosses between the domains.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk] -to [get_clocks reg_clk]
# The crossing has no hold relation, since the two trees are unrelated
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
