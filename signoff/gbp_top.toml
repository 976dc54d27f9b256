include = "signoff/gbp_top.limits.toml"
design = "designs/gbp_top.json"
# The top is judged flat with its eight tiles, about 240,000 cells, so every
# tool gets four times its usual time.
patience = 4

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

# PORTS THAT THE INTERFACE FIXES
# Named from the interface document, sections Belief stream, Factor stream
# and Register port.
[[allow]]
what = "constant_output"
names = ["bel_data[7]", "bel_data[8]", "bel_data[9]", "bel_data[10]", "bel_data[11]", "bel_data[12]", "bel_data[13]", "bel_data[14]", "bel_data[15]", "bel_data[16]", "bel_data[17]", "bel_data[18]", "bel_data[19]", "bel_data[20]", "bel_data[21]", "bel_data[22]", "bel_data[23]", "bel_data[24]", "bel_data[25]", "bel_data[26]", "bel_data[27]", "bel_data[28]", "bel_data[29]", "bel_data[30]", "bel_data[31]"]
reason = "the belief beat's tag holds the pose in bits [5:0] and the beat number in bit 6, other bits zero"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "only ID (47425031 hex) has bits above 15, so read data bits that are 0 in ID are always 0"

[[allow]]
what = "unread_input"
names = ["fac_data[24]", "fac_data[25]", "fac_data[26]", "fac_data[27]", "fac_data[28]", "fac_data[29]", "fac_data[30]", "fac_data[31]"]
reason = "bits [31:24] of the factor beat's tag are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address whose bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds more than bits [15:0] of write data (SWEEPS; CTRL uses bits 0 and 1)"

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
reason = "request fields loaded by clk_reg at the first edge that sees reg_req and held until the next request, and used by the core only after u_request_sync has passed the request on"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold*"]
reason = "read data held in clk_core until the next request, and loaded into reg_rdata only after u_ack_sync has passed the acknowledge on"

# SCAN
# The functional constraints hold scan_en low and take setup checks off the
# scan inputs, so the command counts them as asynchronous. Into the top's
# own scan flops the case analysis cuts them; into a tile's scan inputs it
# cannot, since the tile is timed by its view, in which scan_en is a pin
# like any other. Inside each tile the same scan_en selects the functional
# input of every scan flop.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "the tiles' chain inputs, unused in functional use: scan_en is held low, and each tile's scan flops then take their functional inputs; shift mode times these paths"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops and its chains are stitched after placement"

# POWER
# Each active macro counts with the specification's figure, which the
# command adds to the internal power of the SRAMs' views (run 023
# loaded each 256x128 macro with 5.3 to 5.4 mW), so the drop is
# overstated. Each tile counts with its own run's power.
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.0
