include = "signoff/gbp_tile.limits.toml"
design = "designs/gbp_tile.json"

[files]
synth = "build/gbp_tile/synth/synth.v"
odb = "build/gbp_tile/final/final.odb"
gds = "build/gbp_tile/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gbp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbp_tile_shift.sdc"]

# The tile's port budgets, which the top's feeder paths assume. Every port
# is registered in the tile.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched into chains after global placement"
