include = ["signoff/dfa_front.limits.toml", "constraints/dfa_front_budgets.toml"]
design = "designs/dfa_front.json"

[files]
synth = "build/dfa_front/synth.v"
odb = "build/dfa_front/final.odb"
gds = "build/dfa_front/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfa_front_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfa_front_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]
