# Detailed routing continued on the timing ECO's written database. A second
# detailed_route call inside the ECO's own session did almost nothing (front
# 26 to 29 violations, walker 161 to 171), and its first round counted the
# first call's report twice; the same call on the written and reloaded
# database took one walker ECO from 56 violations to 2 in 12 rounds.
source flow/lib/common.tcl
source flow/lib/route_continue.tcl
read_db $build/5_3_eco.odb
set_routing_layers -signal M2-$floorplan(top_layer) -clock M4-$floorplan(top_layer)

set report [open $build/5_3_eco.drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
utl::info FLW 97 "continued routing: $violations violations in the timing ECO's last round"
if {$violations > 0 && $route(continue_iterations) > 0} {
    continue_routing $build/5_3_eco_continue.drc.rpt $route(continue_iterations) 5
    set report [open $build/5_3_eco_continue.drc.rpt]
    set violations [regexp -all {violation type:} [read $report]]
    close $report
} else {
    file copy -force $build/5_3_eco.drc.rpt $build/5_3_eco_continue.drc.rpt
}
utl::info FLW 98 "continued routing: $violations violations left"
write_db $build/5_3_eco_continue.odb
