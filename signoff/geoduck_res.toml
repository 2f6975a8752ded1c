#======================================================================
# geoduck_res.toml
# Sign-off configuration of the residual engine
#======================================================================
include = ["signoff/geoduck_res.limits.toml", "$landings"]
design  = "design.json"

# Bump landings, shared with the revision. make check-route gives the
# routed database before the timing ECO.
[vars]
landings = "signoff/power_sources.toml"
odb      = "build/geoduck_res/results/asap7/geoduck_res/base/6_final.odb"
gds      = "build/geoduck_res/results/asap7/geoduck_res/base/6_final.gds"

[files]
synth = "build/geoduck_res/results/asap7/geoduck_res/base/1_2_yosys.v"
odb   = "$odb"
gds   = "$gds"

#----------------------------------------------------------------------
# Modes
#----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

#----------------------------------------------------------------------
# Bench
#----------------------------------------------------------------------
# design.json holds the twelve runs that one bench may have, so the two
# pacing runs are a second bench of the same testbench
[[extra_bench]]
top       = "geoduck_res_tb"
files     = ["tb/*.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=late_temporal +case=mixed", "+test=held_outputs +case=workload"]

# The acceptance runs against CTRL.ENABLE generate their own streams and
# read no case folder, so they form a testbench of their own
[[extra_bench]]
top       = "enable_tb"
files     = ["tests/enable/enable_tb.sv", "tb/register_master.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=enable_at_reset", "+test=enable_cleared", "+test=stale_beat"]

# The base stream offered in trickles, each beat after a wait of 0 to 11
# cycles, checked beat by beat against the case vectors
[[extra_bench]]
top       = "trickle_tb"
files     = ["tests/trickle/trickle_tb.sv", "tb/register_master.sv", "tb/stream_source.sv", "tb/stream_sink.sv"]
timescale = "1ns/1ps"
plusargs  = ["+case=reset"]

#----------------------------------------------------------------------
# Macros
#----------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit ships only an empty stub for these two
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

#----------------------------------------------------------------------
# Power
#----------------------------------------------------------------------
# The supply is fed only at the top level's bump landings (power.sources),
# which signoff/power_sources.toml holds for both revisions
[power]
mode = "func"

#----------------------------------------------------------------------
# Scan
#----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement and are compared in functional mode"

#----------------------------------------------------------------------
# Crossings
#----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed so that the tester controls reset directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_port.request", "u_registers.u_file.acknowledge"]
reason = "four-phase register handshake: request level into clk, acknowledge level into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_port.hold_write", "u_registers.u_port.hold_address", "u_registers.u_port.hold_write_data", "u_registers.u_file.read_hold"]
reason = "held stable while the synchronized request (into clk) or acknowledge (into reg_clk) is high"

#----------------------------------------------------------------------
# Structure
#----------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "temporal_in_tlast", "reg_addr[0]", "reg_addr[1]", "base_tdata[10]", "base_tdata[11]", "base_tdata[12]",
    "base_tdata[13]", "base_tdata[14]", "base_tdata[15]", "base_tdata[26]", "base_tdata[27]", "base_tdata[28]",
    "base_tdata[29]", "base_tdata[30]", "base_tdata[31]", "base_tdata[42]", "base_tdata[43]", "base_tdata[44]",
    "base_tdata[45]", "base_tdata[46]", "base_tdata[47]", "base_tdata[58]", "base_tdata[59]", "base_tdata[60]",
    "base_tdata[61]", "base_tdata[62]", "base_tdata[63]", "source_tdata[10]", "source_tdata[11]", "source_tdata[12]",
    "source_tdata[13]", "source_tdata[14]", "source_tdata[15]", "source_tdata[26]", "source_tdata[27]", "source_tdata[28]",
    "source_tdata[29]", "source_tdata[30]", "source_tdata[31]", "source_tdata[42]", "source_tdata[43]", "source_tdata[44]",
    "source_tdata[45]", "source_tdata[46]", "source_tdata[47]", "source_tdata[58]", "source_tdata[59]", "source_tdata[60]",
    "source_tdata[61]", "source_tdata[62]", "source_tdata[63]", "source_tdata[74]", "source_tdata[75]", "source_tdata[76]",
    "source_tdata[77]", "source_tdata[78]", "source_tdata[79]", "source_tdata[90]", "source_tdata[91]", "source_tdata[92]",
    "source_tdata[93]", "source_tdata[94]", "source_tdata[95]", "source_tdata[106]", "source_tdata[107]", "source_tdata[108]",
    "source_tdata[109]", "source_tdata[110]", "source_tdata[111]", "source_tdata[122]", "source_tdata[123]", "source_tdata[124]",
    "source_tdata[125]", "source_tdata[126]", "source_tdata[127]"
    ]
reason = "the interface specification ignores bits 15 to 10 of every sample lane, bits 1 to 0 of reg_addr and temporal_in_tlast"
