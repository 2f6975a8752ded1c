#======================================================================
# geoduck_res.toml
# Sign-off configuration of the residual engine
#======================================================================
include = "signoff/geoduck_res.limits.toml"
design  = "design.json"

[files]
synth = "build/geoduck_res/results/asap7/geoduck_res/base/1_2_yosys.v"
odb   = "build/geoduck_res/results/asap7/geoduck_res/base/6_final.odb"
gds   = "build/geoduck_res/results/asap7/geoduck_res/base/6_final.gds"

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
