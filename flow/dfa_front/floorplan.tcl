# Front macros: the two staging SRAMs as a facing pair along the south edge,
# read data at the north end under the beat gather logic
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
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

# Staging low (header bytes 0 to 31) in R180 faces east, staging high in MX
# faces west, across the pin channel; the pair is centred on the core
set pair_width [expr {2 * $sram_width + $floorplan(staging_channel)}]
set x [expr {$left + ($right - $left - $pair_width) / 2}]
place_macro -macro_name $low -location [list $x $bottom] -orientation R180
place_macro -macro_name $high -location [list [expr {$x + $sram_width + $floorplan(staging_channel)}] $bottom] \
    -orientation MX
