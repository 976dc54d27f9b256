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
