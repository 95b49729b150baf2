# Clock balance on global routes, as a stage of its own between the tree and
# global routing. The level is routed globally once, the level's balance
# script (flow/LEVEL/balance.tcl) edits the clock pads timed on those
# routes, the edits are legalized, and the database is written without
# routes. The global route stage then reads it in a new session: repair
# after the edits in the same session stopped on EST-0104 (inconsistent
# parasitics state) whether the level was routed again whole or
# incrementally around them.
source flow/lib/common.tcl
# Read as the tree stage reads, without the legalizer's padding, which the
# tree's own cells do not keep
read_db $build/4_cts.odb
read_views
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_repair_rules
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$floorplan(top_layer) -clock M4-$floorplan(top_layer)
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[file exists flow/$level/route.tcl]} { source flow/$level/route.tcl }
global_route -congestion_iterations $route(congestion_iterations) -allow_congestion
estimate_parasitics -global_routing

source flow/lib/clock_balance.tcl
source flow/$level/balance.tcl

# The pads stand beside their pins; legalize them with every other cell held
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[string match clock_pad_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set reach {}
if {[info exists place(max_displacement)]} { set reach [list -max_displacement $place(max_displacement)] }
detailed_placement {*}$reach
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Routes go: the next stage routes the level again from this placement
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_db $build/4_1_clock_routes.odb
