# Timing ECO on the routed database: clock leaves with too much slew split,
# then slew, capacitance, setup and hold repaired on extracted parasitics,
# and the new and resized cells legalized with every other cell locked.
# Rerouting only the touched nets left the detailed router with thousands
# of broken nets that were not touched (checkConnectivity) at the top, where
# it crashed, and 2.3 million violations after its first round on the front,
# so every wire goes and the whole level is routed again, globally and in
# detail. Incremental global routing during the repair stopped both
# partitions' setup repair with GRT-0703 once the resizer estimated its new
# wires, so the global routes are made anew after it.
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/lib/clock_split.tcl
read_stage_corners 5_2_route
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]
set_repair_rules
set_routing_layers -signal M2-$floorplan(top_layer) -clock M4-$floorplan(top_layer)
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The resizer re-estimates each net that it changes from the source that
# estimate_parasitics set last, and the extraction read after it holds for
# the rest. Without that source it judged new nets with no wire at all
# (EST-0027): the top's hold repair put a delay cell beside a driver 21 um
# from its load, read it at 70 ps, and the path it shared lost 212 ps once
# routed (setup +0.040 to -0.136 ns on the fill queue's read pointer).
estimate_parasitics -placement
extract_corners $build/5_3_eco.spef {slow fast}
report_stage 5_3_before_eco

# Cells and their masters before the repair
set block [ord::get_db_block]

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

if {[info exists eco(leaf_slew)]} { split_slow_leaves $eco(leaf_slew) $eco(leaf_span) $eco(leaf_buffer) }
# Slew and capacitance first: the release run's top ended with 221 pins over
# the slow corner's slew limit, on nets that the routes had made longer
# than their global routes. The level is routed again after the repair and
# the new routes come out longer on some nets (top G: 103 pins over the
# limit after a repair to the limit itself; top H, repaired 20% inside it:
# 31), so the repair aims inside the limit by eco(slew_margin) percent.
repair_design -slew_margin $eco(slew_margin)
repair_timing -setup -setup_margin $eco(setup_margin)
# The hold buffers are freed for hold repair alone: freed before the slew
# repair, one of them drove a header input's 27.5 fF wire in the front (532
# ps of slew, setup -0.213 ns after routing)
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -setup_margin $eco(setup_margin) -hold_margin $eco(hold_margin) \
    -max_buffer_percent $cts(max_buffer_percent)

# New and resized cells move, the rest stay where they are
set changed 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr changed
    }
}
set reach {}
if {[info exists place(max_displacement)]} { set reach [list -max_displacement $place(max_displacement)] }
detailed_placement {*}$reach
foreach inst $locked { $inst setPlacementStatus PLACED }
utl::info FLW 92 "timing ECO: $changed new or resized cells"

foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {[file exists flow/$level/route.tcl]} { source flow/$level/route.tcl }
global_route -congestion_iterations $route(congestion_iterations) -allow_congestion -verbose \
    -congestion_report_file $build/5_3_eco.congestion.rpt
detailed_route -output_drc $build/5_3_eco.drc.rpt -droute_end_iter $route(detail_iterations) -verbose 1
# Where the router's last round left violations, the stage that follows
# continues on the written database
set report [open $build/5_3_eco.drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
utl::info FLW 96 "timing ECO: $violations routing violations after the detailed route"
write_db $build/5_3_eco.odb
