# Top-level settings, by stage

# Design
set design(top) dfa_top
set design(kind) top
set design(macros) {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
set design(own_macros) {fakeram_256x128}
set design(partitions) {dfa_front dfa_walker}

# Synthesis: the partitions are hardened apart and stay black boxes here,
# but slang still reads their bodies, so every source and every SRAM view
# is read
set synth(sources) {rtl/dfa_pkg.sv rtl/*.sv}
set synth(blackboxes) {dfa_front dfa_walker}
set synth(keep_registers) {*rst_n*}
set synth(abc_script) speed
set synth(extract_adders) 0

# Floorplan: the 5:1 strip on the row grid, with every level at 53%
# utilization, as flow/sizing.py --outline gives it. Channels are whole
# partition grid steps (0.432 um), so that every partition's pins stay on
# the top's tracks.
set floorplan(height) 147.15
set floorplan(core_rows) 537
set floorplan(column_width) 88.128
set floorplan(channel) 10.368
set floorplan(header_band_rows) 22
set floorplan(margin) 0
set floorplan(utilization) 0.53
set floorplan(macro_halo) 2.0
set floorplan(cache_channel) 12.0
set floorplan(cache_gap) 6.048
set floorplan(top_layer) M7

# Power grid
set pdn(rail_strap_width) 0.12
set pdn(rail_strap_pitch) 5.4
set pdn(m6_width) 0.288
set pdn(m6_pitch) 5.4
set pdn(m7_width) 0.544
set pdn(m7_pitch) 10.8
# The M8 and M9 mesh carries the bumps' current to the straps below: at
# 1.6 um the top's own VDD drop read 2.07% against its 2.0% at walker 3
# (release run); the deck allows up to 2.0 um on both layers
set pdn(mesh_width) 1.9
set pdn(mesh_pitch) 50.0

# Scan: chains 0 to 3 on clk pass through the front and the walkers before
# the top's own flops, chain 4 holds the reg_clk flops
set scan(chains) 5
set scan(register_chain) 4
set scan(column_width) 10.0

# Placement. The column alone holds the top's logic, which with the padding
# below fills about 60% of its free rows, so the density is above that.
set place(density) 0.70
# Free sites beside each cell, in global placement and at every
# legalization, for pin access on M2
set place(padding_global) 2
set place(padding) 1
set place(timing_driven) 1
set place(routability_driven) 1
set place(repair_timing) 1
set place(setup_margin) 0
# The builder sets the own tree's first buffers over the cache SRAMs
set place(max_displacement) {2000 400}

# Clock tree: the top's own registers and the trunk to the partitions
# A leaf clock buffer further than this from its loads moves to them (um)
set cts(leaf_reach) 8
set cts(hold_margin) 15
set cts(max_buffer_percent) 40
# SRAM clock pins against the mean free flop at placement (ps, slow corner).
# At 50 ahead, the cache SRAMs came out 100 ps ahead of the mean and 163
# ahead of the fill queue's read pointer on extracted wires, with their
# address inputs at +15 to +106 ps of setup, their read data at +278 and
# their inputs' hold at +169: they are clocked with the mean instead
set cts(sram_advance) 0
# Partition clk pins are padded to within this of the latest (ps, slow corner)
set cts(partition_skew) 10
# A clock gate with no more flops than this drives them itself, with no
# tree of its own: 256 gates of three flops each had three buffers each
set cts(gate_tree_sinks) 12
set cts(gate_master) ICGx4_ASAP7_75t_L
# A gate whose flops lie further apart than this, by half perimeter with
# the gate (um), takes that cell whatever its count (flow/dfa_top/clock.tcl)
set cts(gate_strong_span) 10

# Routing on M2 to M7, M6 and M7 alone over the partitions
# Clock pads again on the global routes (flow/dfa_top/balance.tcl), in
# the stage 4_1_clock_routes
set route(clock_balance) 1
set route(layer_adjustments) {M2 0.25 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set route(congestion_iterations) 15
# A few gcells stay over where the column meets the front; the detailed
# router judges them
set route(allow_overflow) 1
# Repair on the global routes. When the top's logic spread over the header
# band and the first channel, global routing kept 1,027 congested gcells
# there and repair on them ended in DPL-0036. With the logic held in the
# column it runs again, and legalization after it gets the reach above.
set route(repair) 1
set route(detail_iterations) 8
# Rounds of a second detailed-routing call where the first left violations
set route(continue_iterations) 10

# Timing ECO on the routed database, on extracted parasitics (ps). The
# global routes' estimate left hold 50 ps better than sign-off read it.
# The level is routed again after the repair, and top G's one hold miss
# (a scan input) lost 29 ps of its 20 there. Hold aimed 40 ps inside until
# top P, where most shift paths between neighbouring flops read 15 to 40 ps
# on the first routes (5,993 endpoints under 40, about 120 under 15), and
# the ECO put about 5,600 HB4 cells in front of scan inputs, 510 of them in
# the reorder buffer at the register port, where routing then failed. It
# aims as far inside as the tree stage does, and the hold ECO on the final
# routes (hold_eco below) mends what the routes after it lose.
set eco(setup_margin) 30
set eco(hold_margin) 15
# Threshold swap after the ECO's routes (ps): cells on setup paths under
# this margin take SLVT, and go back where hold falls under its own
set eco(vt_setup_margin) 5
set eco(vt_hold_margin) 5
# Hold misses that the ECO's new routes leave are mended by slower twins
# (SLVT to LVT, LVT buffers to RVT) up to this margin (ps); a cell is
# slowed only with this much setup slack (ps)
set eco(vt_hold_fix_margin) 5
set eco(vt_hold_setup_guard) 30
# Slew repaired this many percent inside the limit, since the routes that
# follow the repair come out longer on some nets
set eco(slew_margin) 20
# A clock leaf with a flop over this clock slew at the slow corner (ps)
# gets a buffer for each group of its flops within the span (um): the
# reorder buffer's entries read 94 ps at the typical corner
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
set resize(setup_margin) 5
set resize(hold_margin) 5
set resize(rounds) 3
set resize(sizes) 4
set resize(split_loads) 16
set resize(split_slack) 100
set resize(repeat_reach) 20
set resize(ripup_attempts) 2
# Clock leaves split again on the final routes (ps at the slow corner, um,
# buffer), as the timing ECO splits them before its full reroute
set resize(leaf_slew) 55
set resize(leaf_span) 20
set resize(leaf_buffer) BUFx4_ASAP7_75t_L

# Clock leaves on the final routes (flow/lib/leaf_eco.tcl): flops over this
# clock slew at the slow corner (ps) get a buffer for each group within the
# span (um), for at most this many rounds, each read on the routes of the
# one before. Sign-off's limit is 60 ps at the typical corner, where the
# reorder buffer's furthest flops read 68 on top R; the slow corner reads
# the same routes slower.
set leaf_eco(slew) 55
set leaf_eco(span) 20
set leaf_eco(rounds) 3
set leaf_eco(buffer) BUFx4_ASAP7_75t_L

# Hold on the final routes (flow/lib/hold_eco.tcl): a delay cell, the
# smallest of these that serves, in front of each endpoint under the margin
# at the fast corner (ps)
set hold_eco(margin) 10
set hold_eco(cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# At most this many cells in a row in front of one endpoint
set hold_eco(chain) 2
