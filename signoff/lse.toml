include = "signoff/lse.limits.toml"
design = "design.json"

[files]
synth = "build/lse/synth/lse.v"
odb = "build/lse/final/lse.odb"
gds = "build/lse/final/lse.gds"

[[mode]]
name = "func"
sdc = ["constraints/lse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lse_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]
