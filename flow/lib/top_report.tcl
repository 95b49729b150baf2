# Figures of the top's own logic after placement: cells by region, the
# utilization of its own column and the SLVT share, and every instance's box
# for the layout picture
source flow/lib/common.tcl
read_db $build/3_place.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set column_east [expr {[$core xMin] + [ord::microns_to_dbu $floorplan(column_width)]}]
set front [[$block findInst u_front] getBBox]
set counts [dict create column 0 band 0 channels 0]
set used 0.0
set cells 0
set slvt 0
set boxes [open $build/3_place.boxes w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $boxes "[$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    set area [expr {[$box getDX] * [$box getDY] / 1e6}]
    if {[$master isBlock]} {
        if {[$box xMax] <= $column_east} { set used [expr {$used + $area}] }
        continue
    }
    set in_column [expr {[$box xMax] <= $column_east}]
    if {$in_column} { set used [expr {$used + $area}] }
    if {[$master getType] eq "CORE_WELLTAP" || [string match *FILL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {$in_column} {
        dict incr counts column
    } elseif {[$box yMin] >= [$front yMax] && [$box xMax] <= [$front xMax]} {
        dict incr counts band
    } else {
        dict incr counts channels
    }
}
close $boxes
set column_area [expr {$floorplan(column_width) * [ord::dbu_to_microns [$core dy]]}]
set out [open $build/3_place.top_figures w]
puts $out "cells $cells"
dict for {region count} $counts { puts $out "cells_$region $count" }
puts $out "column_area_um2 [format %.1f $column_area]"
puts $out "column_utilization_pct [format %.1f [expr {100.0 * $used / $column_area}]]"
puts $out "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $out "die_um [ord::dbu_to_microns [[$block getDieArea] dx]] x [ord::dbu_to_microns [[$block getDieArea] dy]]"
close $out
puts [read [open $build/3_place.top_figures]]
