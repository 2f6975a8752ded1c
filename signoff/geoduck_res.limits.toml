#======================================================================
# geoduck_res.limits.toml
# Specification limits of the residual engine
#======================================================================
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop basis: 3 mW per fakeram_256x128, 2 mW per fakeram7_64x256
# and 1.5 mW per other macro. With the SRAM clocks gated the views
# charge less, so each macro gets this power on top of its own, and
# power_mw is the drop's basis, not the block's power
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 2.0, fakeram_256x64 = 1.5, fakeram7_128x64 = 1.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["source_*", "base_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["temporal_in_*", "temporal_out_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The coefficient links (l2_*, l1_*) take the 355 ps of this entry, so
# that a revision's own, tighter entry for them can bind
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_max_decision_latency_cycles"
max = 34

[[goal]]
figure = "lane_efficiency"
value = "bench_samples_per_cycle / bench_lanes"
min = 0.985

[[goal]]
figure = "bench_lanes"
min = 4
max = 8

# Outline at RTL freeze: 52% utilization of the synthesized cells and
# macros, 4:1 core of 552.96 x 138.24 um, die 557.28 x 142.56 um
[[goal]]
figure = "die_area_um2"
min = 79000
max = 79500

# Block power on the workload at TT, without the drop basis's added
# macro power
[[goal]]
figure = "workload_power_mw"
value = "internal_power_mw + switching_power_mw + leakage_power_mw"
max = 60
