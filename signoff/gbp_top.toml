include = "signoff/gbp_top.limits.toml"
design = "designs/gbp_top.json"

[files]
synth = "build/gbp_top/synth/synth.v"
odb = "build/gbp_top/final/final.odb"
gds = "build/gbp_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gbp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbp_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# PORTS WITHOUT A BUDGET
# The specification budgets the functional ports in func and the scan ports
# in shift. In the other mode each port is still driven, loaded and given a
# delay: the functional ports keep their budgets, the scan ports get nominal
# delays, and the clocks and resets a driver and a delay of 0.
[[timing.port]]
name = ["clk_core", "clk_reg", "rst_core_n", "rst_reg_n"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fac_*", "bel_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "gbp_tile"
lef = "build/gbp_tile/views/gbp_tile.lef"
gds = "build/gbp_tile/final/final.gds"
lib = { slow = "build/gbp_tile/views/gbp_tile_slow.lib", typical = "build/gbp_tile/views/gbp_tile_typical.lib", fast = "build/gbp_tile/views/gbp_tile_fast.lib" }

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "outside pins, each into a three-flop synchroniser in its own domain, and rst_reg_n into a second one in clk_core"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers in test, and the tester holds both resets inactive while shifting"

# REGISTER PORT
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request$*"]
reason = "register-port request into clk_core through the two-flop synchroniser u_reg_port.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack$*"]
reason = "core acknowledge back to clk_reg through the two-flop synchroniser u_reg_port.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["access_write$*", "access_address*", "access_data*"]
reason = "request fields held by clk_reg from capture until the acknowledge falls, and used by the core only after u_request_sync has passed the request on"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold*"]
reason = "read data held in clk_core until the next request, and loaded into reg_rdata only after u_ack_sync has passed the acknowledge on"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops and its chains are stitched after placement"

# POWER
# The SRAMs' views carry no power, so each active macro counts with the
# specification's figure. Each tile counts with its own run's power.
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.0
