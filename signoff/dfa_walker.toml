include = ["signoff/dfa_walker.limits.toml", "constraints/dfa_walker_budgets.toml"]
design = "designs/dfa_walker.json"

[files]
synth = "build/dfa_walker/synth.v"
odb = "build/dfa_walker/final.odb"
gds = "build/dfa_walker/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfa_walker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfa_walker_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]
