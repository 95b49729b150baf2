include = ["signoff/dfa_top.limits.toml", "signoff/dfa_top_bumps.toml"]
design = "design.json"

[files]
synth = "build/dfa_top/synth.v"
odb = "build/dfa_top/final.odb"
gds = "build/dfa_top/final.gds"

# Scan: the RTL carries the ports and the links between the partitions and
# ties scan_out low. The flow swaps every flop for its scan twin and stitches
# the top's own flops after synthesis, from walker 3 to scan_out and along
# chain 4, so only those ports are rewired.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[4]", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chain links are added by the flow after synthesis, scan_out is tied low and scan_in[4] is unused in the RTL"

[[mode]]
name = "func"
sdc = ["constraints/dfa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfa_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "dfa_front"
lef = "build/dfa_front/abstract/dfa_front.lef"
gds = "build/dfa_front/final.gds"
lib = { slow = "build/dfa_front/abstract/dfa_front_SS.lib", fast = "build/dfa_front/abstract/dfa_front_FF.lib", typical = "build/dfa_front/abstract/dfa_front_TT.lib" }

[[macro]]
name = "dfa_walker"
lef = "build/dfa_walker/abstract/dfa_walker.lef"
gds = "build/dfa_walker/final.gds"
lib = { slow = "build/dfa_walker/abstract/dfa_walker_SS.lib", fast = "build/dfa_walker/abstract/dfa_walker_FF.lib", typical = "build/dfa_walker/abstract/dfa_walker_TT.lib" }

# Clocks, resets and scan in func: the locked limits cover them only in shift
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Crossings between the register clock and the core clock: a four-phase
# request and acknowledge, each through a two-stage synchronizer, with the
# request's address, data and direction, and the response's read data,
# held stable while their handshake signal is up
[[crossing]]
scheme = "synchroniser"
from = ["link_acknowledge", "link_request"]
reason = "the link's four-phase handshake: request into the core clock, acknowledge into the register clock, each through sync_cell"

[[crossing]]
scheme = "qualified"
from = ["link_address", "link_wdata", "link_write"]
reason = "held by the register block from request to acknowledge, and captured by the configuration master only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["link_rdata"]
to = ["reg_rdata"]
reason = "held by the configuration master while the acknowledge is up, and taken by the register block only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.first_stage"]
reason = "the core reset pin is sampled by the core clock's two-register synchronizer, which has no clear, so both its assertion and its release pass the chain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset.u_register_sync.first_stage"]
reason = "the register reset pin is sampled by the register clock's two-register synchronizer, which has no clear, so both its assertion and its release pass the chain"

[[crossing]]
scheme = "synchroniser"
from = ["top_rst_n"]
to = ["u_reset.u_core_seen_sync.first_stage"]
reason = "the synchronized core reset, taken into the register clock as core_running, which lets the register block start a request, drive the link and answer a lost request only while the core is out of reset"
