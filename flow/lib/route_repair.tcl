# Routing repair on a routed partition: the nets that the detailed router's
# last report names lose their wires, get new global routes on the routed
# database, and are routed again with every other wire in place. A trial
# stage outside the main chain (run record "Partition routing after the RTL
# changes"); it writes 5_3_repair.odb and its report beside the level's own.
source flow/lib/common.tcl
source flow/lib/corners.tcl
read_stage_corners 5_2_route
set_routing_layers -signal M2-$floorplan(top_layer) -clock M4-$floorplan(top_layer)
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Nets named in the violations, less the supplies
set names {}
set report [open $build/5_2_route.drc.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            if {$name ni {VDD VSS}} { dict set names $name 1 }
        }
    }
}
close $report

global_route -start_incremental
set destroyed 0
foreach name [dict keys $names] {
    # The report escapes the brackets of some names and not of others
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
    if {$net eq "NULL"} { utl::error FLW 60 "route repair: no net $name in the database" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 61 "route repair: [dict size $names] nets named by the violations, $destroyed wires taken out"
global_route -end_incremental -congestion_report_file $build/5_3_repair.congestion.rpt
detailed_route -output_drc $build/5_3_repair.drc.rpt -droute_end_iter $route(repair_iterations) -verbose 1
write_db $build/5_3_repair.odb
