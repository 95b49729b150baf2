# Walker macros: four banks in two facing pairs along the south edge and the
# class map at the west end, every read-data pin at the north end
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

set banks [macros_of fakeram_256x128]
set class_map [macros_of fakeram7_256x32]
if {[llength $banks] != 4 || [llength $class_map] != 1} {
    utl::error FLW 10 "walker expects four fakeram_256x128 banks and one fakeram7_256x32, found $banks and $class_map"
}
set bank_width [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getHeight]]
set map_width [ord::dbu_to_microns [[[$block findInst $class_map] getMaster] getWidth]]
set map_height [ord::dbu_to_microns [[[$block findInst $class_map] getMaster] getHeight]]

# The kit's macros have their pins on the west edge (read data at the south
# end), so R180 turns a pair's west bank to face east and MX keeps the east
# bank facing west; both put the read data at the north end.
#
# Every slot between macros is closed to the south and has no horizontal
# layer across its neighbours (M1 to M4 are blocked over a macro), so logic
# placed in a slot can reach a pin channel only through the band above.
# The two pairs therefore stand back to back, and the class map beside the
# west pair, each only two halos apart, where no row survives. The pairs are
# flush with the core's east edge, and the free width lies west of the class
# map, which faces west (MX) so that its pins open onto that region beside
# the west-edge ports and the clk pin.
set pair_width [expr {2 * $bank_width + $floorplan(bank_channel)}]
set spacing [expr {2 * $floorplan(macro_halo)}]
set top [expr {$bottom + $bank_height}]
foreach pair {0 1} {
    set x [expr {$right - (2 - $pair) * $pair_width - (1 - $pair) * $spacing}]
    place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $x $bottom] -orientation R180
    place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] \
        -location [list [expr {$x + $bank_width + $floorplan(bank_channel)}] $bottom] -orientation MX
}
set map_x [expr {$right - 2 * $pair_width - 2 * $spacing - $map_width}]
place_macro -macro_name $class_map -location [list $map_x [expr {$top - $map_height}]] -orientation MX

# Flat synthesis mixes the banks of both pairs in the record select and the
# continuation pointer, and the placer, which sees no blockage, put such
# gates in one pin channel with wires straight across the other pair's banks.
# A soft blockage keeps global placement out of both channels, so that the
# select stands in the band above and each channel carries only its banks'
# own wires; repair and legalization may still use it.
foreach pair {0 1} {
    set west [$block findInst [lindex $banks [expr {2 * $pair}]]]
    set east [$block findInst [lindex $banks [expr {2 * $pair + 1}]]]
    set channel [odb::dbBlockage_create $block [[$west getBBox] xMax] [[$west getBBox] yMin] \
        [[$east getBBox] xMin] [[$east getBBox] yMax]]
    $channel setSoft
}
