# Walker partition settings, by stage

# Design
set design(top) dfa_walker
set design(kind) partition
set design(macros) {fakeram_256x128 fakeram7_256x32}

# Synthesis
set synth(sources) {rtl/dfa_pkg.sv rtl/sram_*.sv rtl/clock_gate.sv rtl/sync_cell.sv rtl/dfa_walker.sv rtl/walker_*.sv}
set synth(blackboxes) {}
set synth(keep_registers) {}
set synth(abc_script) speed
set synth(extract_adders) 0

# Floorplan: core width from flow/sizing.py at 53% utilization
set floorplan(core_width) 123.12
set floorplan(core_height) 142.83
set floorplan(margin) 1.08
set floorplan(utilization) 0.53
set floorplan(macro_halo) 2.0
set floorplan(bank_channel) 12.0
set floorplan(west_gap) 5.4
set floorplan(top_layer) M5
set floorplan(pin_layer_side) M4
set floorplan(pin_layer_end) M5

# Power grid
set pdn(strap_width) 0.216
set pdn(strap_spacing) 0.144
set pdn(strap_pitch) 5.4

# Scan
set scan(chains) 4
set scan(column_width) 10.0

# Placement
# The rows of the band and the pin channels only
set place(density) 0.55
# Free sites beside each cell, in global placement and at every
# legalization, for pin access on M2
set place(padding_global) 2
# The column where the routing violations of every run so far lay, on the
# east edge of contexts 0 and 2 (x 45 to 60 um, y 100 to 120 um), takes at
# most this share of cells in global placement
set place(partial_blockages) {{42 95 62 128 45}}
set place(padding) 1
set place(timing_driven) 1
set place(routability_driven) 1
# The wire-density estimate saw no congestion where global routing found
# the band above the macros full, since M1 to M4 are blocked over every
# macro; the router's own map makes the placer spread the hot spots
set place(routability_use_grt) 1
set place(repair_timing) 1
set place(setup_margin) 0

# Clock tree
# Hold inside a partition reads a few ps worse in the assembled top, so
# repair leaves more than that at both corners
# A leaf clock buffer further than this from its loads moves to them (um)
set cts(leaf_reach) 8
# Flops further than the leaf reach from their leaf buffer move to a nearer
# leaf of the same clock
set cts(regroup_leaves) 1
set cts(hold_margin) 15
set cts(max_buffer_percent) 40
# A clock gate with no more flops than this drives them itself, as this
# master, with no tree of its own: each table entry's 10 registers
set cts(gate_tree_sinks) 12
set cts(gate_master) ICGx4_ASAP7_75t_L
# SRAM clock pins run this far ahead of the flops (ps, slow corner), so
# that their 50 ps hold needs no buffers
set cts(sram_advance) 50

# Routing: the top's reserves, which its detailed router keeps with no
# violation; lower ones left the router thousands of violations in the band
set route(layer_adjustments) {M2 0.25 M3 0.15 M4 0.15 M5 0.15}
set route(congestion_iterations) 30
# After the tree, 59 overflow is left in the band at x 40 to 50 um, where
# 1,600 nets cross it; the detailed router judges it
set route(allow_overflow) 1
set route(repair) 1
# The detailed router reached 172 violations at its fifteenth round (round
# 14) and then rose again (182, 182, 589), so the walker stops there
set route(detail_iterations) 14
# Rounds of a second detailed-routing call where the first left violations
set route(continue_iterations) 20
# Last round of the routing repair trial (make route-repair-trial-LEVEL), from 0
set route(repair_iterations) 10

# Timing ECO on the routed database, on extracted parasitics (ps). Hold
# inside a partition reads a few ps worse in the assembled top.
set eco(setup_margin) 10
set eco(hold_margin) 15
# Threshold swap after the ECO's routes (ps): cells on setup paths under
# this margin take SLVT, and go back where hold falls under its own
set eco(vt_setup_margin) 5
set eco(vt_hold_margin) 5
# Hold misses that the ECO's new routes leave are mended by slower twins
# (SLVT to LVT, LVT buffers to RVT) up to this margin (ps), since hold
# inside a partition read 4 to 6 ps worse in flat timing than alone; a
# cell is slowed only with this much setup slack (ps)
set eco(vt_hold_fix_margin) 10
set eco(vt_hold_setup_guard) 30
# Slew repaired to the limit itself: repaired 20% inside it, the ECO put
# three times the buffers into the context-0 decode cluster and its routes
# ended at 171 violations, where a trial repaired to the limit ended at 57
# and continued routing on its written database then took them to 0
set eco(slew_margin) 0
# A clock leaf with a flop over this clock slew at the slow corner (ps), 5 ps
# inside the typical corner's limit, gets a buffer for each group of its
# flops within the span (um)
set eco(leaf_slew) 55
set eco(leaf_span) 20
set eco(leaf_buffer) BUFx4_ASAP7_75t_L

# Sizing ECO on the final routes, in two rounds (ps): the next
# resize(sizes) larger cells are tried for the drivers of nets over the
# slew limit, judged this far inside it (percent), and for the cells of
# setup paths under the setup margin; a size stays where it keeps every
# hold endpoint above the hold margin. Nets that no size serves, with this
# much setup slack at every load, get a buffer for each group of
# split_loads loads, at the group's centre, or halfway to the driver where
# the centre lies further than repeat_reach (um) from it. The nets of the
# routing violations left after a round's routing are routed again, up to
# ripup_attempts times while an attempt gains
set resize(slew_limit) 320
set resize(slew_margin) 5
set resize(setup_margin) 10
set resize(hold_margin) 10
set resize(rounds) 3
set resize(sizes) 4
set resize(split_loads) 16
set resize(split_slack) 100
set resize(repeat_reach) 20
set resize(ripup_attempts) 2
