# Front macros: the two staging SRAMs stacked against the east edge, pins
# facing west onto the logic, read data at the north end of each
set block [ord::get_db_block]
set core [$block getCoreArea]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]

set staging {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend staging [$inst getName] }
}
set staging [lsort -dictionary $staging]
if {[llength $staging] != 2} {
    utl::error FLW 11 "front expects two fakeram7_64x256 staging SRAMs, found $staging"
}
set low [lsearch -inline $staging *low*]
if {$low eq ""} { set low [lindex $staging 0] }
set high [lindex [lsearch -all -inline -not -exact $staging $low] 0]

set master [[$block findInst $low] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]

# Each SRAM has a pin on every M4 track of its 46.8 um edge. Those pins can
# leave only along M4, so they face the open logic region: a facing pair
# would put both edges' pins on the same tracks, and all 1,046 of them
# through the vertical tracks of one channel. MX keeps the pins on the west
# edge and turns the read data to the north end. The two stand two halos
# apart, where no row survives.
set x [expr {$right - $sram_width}]
place_macro -macro_name $low -location [list $x $bottom] -orientation MX
place_macro -macro_name $high -location [list $x [expr {$bottom + $sram_height + 2 * $floorplan(macro_halo)}]] \
    -orientation MX
