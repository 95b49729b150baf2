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
# bank facing west; both put the read data at the north end. The class map
# stands at the west end of the bank row, off the west edge so that the
# clock and reset pins at mid-height reach the band on M5, and the east pair
# is flush with the core's east edge.
set pair_width [expr {2 * $bank_width + $floorplan(bank_channel)}]
set map_x [expr {$left + $floorplan(west_gap)}]
set gap [expr {($right - $map_x - $map_width - 2 * $pair_width) / 2}]
set top [expr {$bottom + $bank_height}]
place_macro -macro_name $class_map -location [list $map_x [expr {$top - $map_height}]] -orientation R180

foreach pair {0 1} {
    set x [expr {$map_x + $map_width + $gap + $pair * ($pair_width + $gap)}]
    place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $x $bottom] -orientation R180
    place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] \
        -location [list [expr {$x + $bank_width + $floorplan(bank_channel)}] $bottom] -orientation MX
}
