include = ["signoff/dfa_walker.limits.toml", "constraints/dfa_walker_budgets.toml"]
design = "designs/dfa_walker.json"

[files]
synth = "build/dfa_walker/synth.v"
odb = "build/dfa_walker/final.odb"
gds = "build/dfa_walker/final.gds"

# Scan: the RTL carries the ports and ties scan_out low; the flow swaps
# every flop for its scan twin and stitches the chains after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and scan_out is tied low in the RTL"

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
