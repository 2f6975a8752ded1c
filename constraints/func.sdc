#======================================================================
# func.sdc
# Functional mode constraints of the residual engine
#======================================================================

source /opt/signoff/sdc.tcl

#----------------------------------------------------------------------
# Clocks
#----------------------------------------------------------------------

create_clock -name clk     -period  888.8 [get_ports clk]
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#----------------------------------------------------------------------
# Mode
#----------------------------------------------------------------------

# Scan shift and the reset synchronizer bypass are off in functional operation
set_case_analysis 0 [get_ports {test_mode scan_en}]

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

# Source and base streams
set ports [get_ports {source_tdata source_tvalid source_tlast source_tuser base_tdata base_tvalid base_tlast}]
set_input_delay  {*}$core_clock -max 355 $ports
set_input_delay  {*}$core_clock -min   0 $ports
set ports [get_ports {source_tready base_tready}]
set_output_delay {*}$core_clock -max 355 $ports
set_output_delay {*}$core_clock -min   0 $ports

# Temporal streams
set ports [get_ports {temporal_in_tdata temporal_in_tvalid temporal_in_tlast temporal_out_tready}]
set_input_delay  {*}$core_clock -max 400 $ports
set_input_delay  {*}$core_clock -min   0 $ports
set ports [get_ports {temporal_in_tready temporal_out_tdata temporal_out_tvalid temporal_out_tlast}]
set_output_delay {*}$core_clock -max 400 $ports
set_output_delay {*}$core_clock -min   0 $ports

# Coefficient links
set coefficient_delay 355
if {[info exists ::env(COEFFICIENT_OUTPUT_DELAY)]} {
    set coefficient_delay $::env(COEFFICIENT_OUTPUT_DELAY)
}
set ports [get_ports {l2_ready l1_ready}]
set_input_delay  {*}$core_clock -max 355 $ports
set_input_delay  {*}$core_clock -min   0 $ports
set ports [get_ports {l2_data l2_valid l2_last l2_refresh l1_data l1_valid l1_last}]
set_output_delay {*}$core_clock -max $coefficient_delay $ports
set_output_delay {*}$core_clock -min   0 $ports

# Scan chains 0 to 14
set ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay  {*}$core_clock -max 355 $ports
set_input_delay  {*}$core_clock -min   0 $ports
set ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_clock -max 355 $ports
set_output_delay {*}$core_clock -min   0 $ports

#----------------------------------------------------------------------
# reg_clk interfaces
#----------------------------------------------------------------------

set register_clock [at_mean_arrival reg_clk]

# Register port
set ports [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_input_delay  {*}$register_clock -max 2000 $ports
set_input_delay  {*}$register_clock -min    0 $ports
set ports [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register_clock -max 2000 $ports
set_output_delay {*}$register_clock -min    0 $ports

# Scan chain 15
set ports [get_ports {scan_in[15]}]
set_input_delay  {*}$register_clock -max 355 $ports
set_input_delay  {*}$register_clock -min   0 $ports
set ports [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -max 355 $ports
set_output_delay {*}$register_clock -min   0 $ports

#----------------------------------------------------------------------
# Asynchronous resets
#----------------------------------------------------------------------

# rst_n reaches only the first stage of its reset synchronizer here. The
# bound of one clk period keeps the release within the specified latency.
set_max_delay -ignore_clock_latency 888.8 -from [get_ports rst_n]
# Hold is meaningless for an input that has no clock
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n reaches only the first stage of its reset synchronizer here,
# bounded by one reg_clk period for the same reason
set_max_delay -ignore_clock_latency 5000 -from [get_ports reg_rst_n]
# Hold is meaningless for an input that has no clock
set_false_path -hold -from [get_ports reg_rst_n]

#----------------------------------------------------------------------
# Register port crossing
#----------------------------------------------------------------------

# clk and reg_clk are asynchronous. The only paths between them enter the
# synchronizer first stages or the hold registers that those synchronizers
# qualify. One clk period keeps each held word ahead of its request or
# acknowledge, which takes at least two destination cycles to arrive.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk] -to [get_clocks reg_clk]
# The crossing has no hold relation, since the edges of the two clocks drift
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
