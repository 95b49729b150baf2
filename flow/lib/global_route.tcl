# Global routing on the level's own layers, judged by its overflow. A
# trial on the placed database (ROUTE_FROM=3_place) writes its figures
# under its own name and stops there.
source flow/lib/common.tcl
# A level whose clock pads are balanced on global routes starts from that
# stage (flow/lib/clock_routes.tcl)
set from 4_cts
if {[info exists route(clock_balance)] && $route(clock_balance)} { set from 4_1_clock_routes }
set tree $from
if {[info exists ::env(ROUTE_FROM)]} { set from $::env(ROUTE_FROM) }
set name 5_1_global_route
if {$from ne $tree} { set name ${from}_route_trial }
read_stage $from
read_constraints
free_scan_enable
set_repair_rules
if {$from eq $tree} {
    set ::clock_tree_built 1
    read_constraints
    free_scan_enable
    set_propagated_clock [all_clocks]
}

# M1 carries only cell pins on ASAP7, so every pin is reached on M2,
# which gets the largest reserve
set_routing_layers -signal M2-$floorplan(top_layer) -clock M4-$floorplan(top_layer)
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[file exists flow/$level/route.tcl]} { source flow/$level/route.tcl }

set report $build/$name.congestion.rpt
file delete -force $report
global_route -congestion_iterations $route(congestion_iterations) -allow_congestion -verbose \
    -congestion_report_file $report

# Overflow stops the stage before any database is written under its name
set overflow 0
if {[file exists $report] && [file size $report] > 0} {
    set overflow [llength [regexp -all -inline {violation type} [read [open $report]]]]
}
# A level with route(allow_overflow) carries a small overflow on to
# detailed routing, which is then the judge; the stage's log says so
if {$overflow && [info exists route(allow_overflow)] && $route(allow_overflow)} {
    utl::warn FLW 53 "global route of $design(top) from $from left $overflow congested gcells, carried on to detailed routing"
} elseif {$overflow} {
    write_db $build/$name.congested.odb
    utl::error FLW 50 "global route of $design(top) from $from left $overflow congested gcells, see $report"
}
if {!$overflow} { utl::info FLW 51 "global route of $design(top) from $from has no overflow" }

estimate_parasitics -global_routing
# Repair on the global routes. On the walker, whose routes still overflow,
# repair_design ran 25 minutes on its first pass without a figure, so a level
# can leave it to the stages before and after.
if {$from eq $tree && (![info exists route(repair)] || $route(repair))} {
    # The incremental router refuses to end on routes that overflow, and
    # also on what repair and legalization left on routes that had none
    # (GRT-0232, with or without -allow_congestion), so the level is
    # repaired on the first routes and routed again whole
    repair_design
    repair_timing -setup -hold -setup_margin $place(setup_margin) -hold_margin $cts(hold_margin)
    set reach {}
    if {[info exists place(max_displacement)]} { set reach [list -max_displacement $place(max_displacement)] }
    detailed_placement {*}$reach
    global_route -congestion_iterations $route(congestion_iterations) -allow_congestion \
        -congestion_report_file $build/$name.repaired.rpt
    estimate_parasitics -global_routing
}
report_stage $name
write_db $build/$name.odb
