# Walker macros: four banks in two facing pairs at the two ends of the south
# edge and the class map between them, every read-data pin at the north end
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
# No horizontal layer crosses a bank (M1 to M4 are blocked over a macro), so
# every net that joins the two halves of the walker runs in the band above
# the banks. With the pairs back to back at the east end about 1,970 nets
# crossed the band between them against about 1,500 tracks. The pairs now
# stand at the two ends, each under the contexts that sit above it, with the
# class map between them facing east (MY).
set pair_width [expr {2 * $bank_width + $floorplan(bank_channel)}]
set spacing [expr {2 * $floorplan(macro_halo)}]
set pair_x [list [expr {$left + $floorplan(west_gap)}] [expr {$right - $pair_width}]]
foreach pair {0 1} {
    set x [lindex $pair_x $pair]
    place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $x $bottom] -orientation R180
    place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] \
        -location [list [expr {$x + $bank_width + $floorplan(bank_channel)}] $bottom] -orientation MX
}
set map_x [expr {[lindex $pair_x 0] + $pair_width + $spacing}]
place_macro -macro_name $class_map -location [list $map_x $bottom] -orientation MY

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

# Below the band, the west gap and the column between the pairs have no
# horizontal layer to any bank pin or port, so logic placed there reaches
# its pins only over a bank. Their rows are removed once the rows are cut.
# The rows above the class map went too: the placer put each pair's record
# selects there, and their read data crossed the inner banks.
set band_bottom [expr {$bottom + $bank_height + $floorplan(macro_halo)}]
set dead_areas [list \
    [list [expr {[lindex $pair_x 0] + $pair_width}] $bottom [lindex $pair_x 1] $band_bottom] \
    [list $left $bottom [lindex $pair_x 0] $band_bottom]]
