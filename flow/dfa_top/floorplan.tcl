# Strip placement: the front and the four walkers in R0 east of the top's
# column, a channel apart, and the cache SRAMs as a facing pair in the
# column's north-east part
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc width_of {name} {
    return [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]
}

set fronts [instances_of dfa_front]
set walkers [instances_of dfa_walker]
set caches [instances_of fakeram_256x128]
if {[llength $fronts] != 1 || [llength $walkers] != 4 || [llength $caches] != 2} {
    utl::error FLW 51 "the top expects one dfa_front, four dfa_walker and two fakeram_256x128, found $fronts, $walkers and $caches"
}

# Partitions flush with the core's south edge, which puts the front's north
# edge the header band below the core's north edge
set x [expr {$left + $floorplan(column_width)}]
place_macro -macro_name [lindex $fronts 0] -location [list $x $bottom] -orientation R0
set x [expr {$x + [width_of [lindex $fronts 0]]}]
foreach walker $walkers {
    set x [expr {$x + $floorplan(channel)}]
    place_macro -macro_name $walker -location [list $x $bottom] -orientation R0
    set x [expr {$x + [width_of $walker]}]
}

# The kit's SRAM has its pins on the west edge with the read data at the
# south end. Cache A (MY) faces east and cache B (R0) west across the pin
# channel, which holds the tag compare; both read-data ends face the reorder
# buffer below. The pair stands clear of the front by a gap that lets the
# key message climb off the front's M4 pins. Both are kept on the partition
# grid, counted from the core's corner.
set cache_a [lsearch -inline $caches *cache_a*]
set cache_b [lsearch -inline $caches *cache_b*]
set sram [[$block findInst $cache_a] getMaster]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set grid 0.432
set east [expr {$left + $floorplan(column_width) - $floorplan(cache_gap)}]
set x_b [expr {$left + floor(($east - $sram_width - $left) / $grid) * $grid}]
set x_a [expr {$left + floor(($x_b - $floorplan(cache_channel) - $sram_width - $left) / $grid) * $grid}]
set y [expr {$bottom + floor(($top - $sram_height - $bottom) / 2.16) * 2.16}]
place_macro -macro_name $cache_a -location [list $x_a $y] -orientation MY
place_macro -macro_name $cache_b -location [list $x_b $y] -orientation R0

# Left free, global placement drew the register block and the configuration
# master (about 400 flops) into the channel west of walker 0, 190 um from the
# register port, and the fill queue into the header band over the front, and
# their wires then crowded the column's east edge and the band. Soft
# blockages keep global placement out of both, while port buffers, repair and
# legalization may still use them.
set front_box [[$block findInst [lindex $fronts 0]] getBBox]
set band [odb::dbBlockage_create $block [$front_box xMin] [$front_box yMax] [$front_box xMax] [$core yMax]]
$band setSoft
set first_walker [[$block findInst [lindex $walkers 0]] getBBox]
set channel [odb::dbBlockage_create $block [$front_box xMax] [$core yMin] [$first_walker xMin] [$core yMax]]
$channel setSoft

# Ties: every partition input that the netlist ties gets a tie cell of its
# own beside its pin, in the channel west of the partition, so that no
# constant net runs along the strip. walker_id and the east inputs of the
# last walker are the ones tied; the last walker's east pins take their tie
# from the channel west of it too, over the walker on M6 and M7.
set ties 0
foreach partition [concat $fronts $walkers] {
    set inst [$block findInst $partition]
    set west [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] - $floorplan(channel) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} continue
        set tie [odb::dbInst_create $block [$driver getMaster] "tie_${partition}_$ties"]
        set wire [odb::dbNet_create $block "tie_${partition}_${ties}_net"]
        $iterm disconnect
        $iterm connect $wire
        [$tie findITerm [expr {[string match TIEHI* [[$driver getMaster] getName]] ? "H" : "L"}]] connect $wire
        lassign [$iterm getAvgXY] found pin_x pin_y
        $tie setLocation [ord::microns_to_dbu $west] [expr {int($pin_y)}]
        $tie setPlacementStatus PLACED
        incr ties
    }
}

# The shared ties go once nothing else uses them
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [$inst getITerms] end]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
utl::info FLW 52 "$ties partition inputs tied in their channels"
