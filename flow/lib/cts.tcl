# Clock tree, then repair of setup at the slow corner and hold at both
source flow/lib/common.tcl
source flow/lib/corners.tcl
read_stage_corners 3_place
read_constraints
free_scan_enable
set_repair_rules
source flow/$level/clock.tcl

source flow/lib/clock_balance.tcl
if {[info exists cts(gate_tree_sinks)]} {
    set span {}
    if {[info exists cts(gate_tree_span)]} { set span $cts(gate_tree_span) }
    collapse_gate_trees $cts(gate_tree_sinks) $cts(gate_master) $span
    detailed_placement
}
if {[info exists cts(regroup_leaves)] && $cts(regroup_leaves)} { regroup_leaf_sinks $cts(leaf_reach) }
center_leaf_buffers $cts(leaf_reach)
set_propagated_clock [all_clocks]
trim_delay_chain

# Leaf nets of the free flops on clk, by position, for the SRAM clocks. With
# the register port's leaves among them, the top's first build after its
# reorder buffer changed hung cache A's clock on reg_clk.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {[dict exists $leaves [$clock getNet]] || [behind_gate [$clock getNet]]} continue
    if {[clock_port [$clock getNet]] ne "clk"} continue
    dict set leaves [$clock getNet] [lrange [$clock getAvgXY] 1 2]
}
hang_sram_clocks $sram_clocks $leaves $cts(sram_advance) BUFx4_ASAP7_75t_L
restitch_by_leaf $scan(chains)
estimate_parasitics -placement
repair_clock_nets
set_propagated_clock [all_clocks]

# Port budgets follow the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_constraints
free_scan_enable
estimate_parasitics -placement
# Every SRAM input needs about 100 ps of hold delay at the fast corner, so
# the kit's delay cells, which its bar on *xp* cells leaves out, are freed
# here, and repair may add more buffers than its default share
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -setup -hold -setup_margin $place(setup_margin) -hold_margin $cts(hold_margin) \
    -max_buffer_percent $cts(max_buffer_percent)
# Clock buffers that the builder sets over a macro need a longer reach
set reach {}
if {[info exists place(max_displacement)]} { set reach [list -max_displacement $place(max_displacement)] }
detailed_placement {*}$reach
check_placement -verbose
report_stage 4_cts
write_db $build/4_cts.odb
