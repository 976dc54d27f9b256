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
