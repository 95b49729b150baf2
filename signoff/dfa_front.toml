include = ["signoff/dfa_front.limits.toml", "constraints/dfa_front_budgets.toml"]
design = "designs/dfa_front.json"

[files]
synth = "build/dfa_front/synth.v"
odb = "build/dfa_front/final.odb"
gds = "build/dfa_front/final.gds"

# Scan: the RTL carries the ports and ties scan_out low; the flow swaps
# every flop for its scan twin and stitches the chains after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and scan_out is tied low in the RTL"

# Slots retire in header order, so a retire pulse frees the oldest slot and
# the slot number it carries is not needed
[[allow]]
what = "unread_input"
names = ["retire_slot*"]
reason = "slots are freed as a ring in header order, so the retire pulse alone frees the oldest slot"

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

# The front alone, with its east port checked beat by beat against the model
[[extra_bench]]
top = "front_tb"
files = ["tb/front_tb.sv"]
plusargs = ["+test=front_beats"]
