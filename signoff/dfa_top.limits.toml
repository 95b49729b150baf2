# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

# Crossings between clk and reg_clk, and the asynchronous resets
[timing]
max_delay_ns = 1.111

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# Register port clock, functional, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Header interface, from the parser
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Result interface, to the policy and action engine
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register port, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_address*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Top share of the 3% static IR drop
[limits]
ir_drop_pct = 2.0

# Signals up to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimate
[power]
macro_mw.fakeram_256x128 = 2.5

# Sustained walk rate of the four walkers
[[goal]]
figure = "bench_walk_bytes_per_cycle"
min = 4.0

# Cache hit with no earlier header pending
[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# Outline fixed at RTL freeze from 53% starting utilization (the 5:1 strip of 736.992 by 147.150 um)
[[goal]]
figure = "die_area_um2"
max = 108449
