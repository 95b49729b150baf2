# Detailed routing on the level's own layers
source flow/lib/common.tcl
source flow/lib/corners.tcl
read_stage_corners 5_1_global_route
if {![grt::have_routes]} { utl::error FLW 52 "5_1_global_route.odb of $design(top) holds no global routes" }
set_routing_layers -signal M2-$floorplan(top_layer) -clock M4-$floorplan(top_layer)

detailed_route -output_drc $build/5_2_route.drc.rpt -droute_end_iter $route(detail_iterations) -verbose 1
write_db $build/5_2_route.odb
