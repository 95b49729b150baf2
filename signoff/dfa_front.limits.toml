# Front partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Partition share of the 3% static IR drop
[limits]
ir_drop_pct = 1.0

# Partitions route on M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power estimate
[power]
macro_mw.fakeram7_64x256 = 2.5

# Outline fixed at RTL freeze from 53% starting utilization (104.11 by 139.05 um)
[[goal]]
figure = "die_area_um2"
max = 14477
