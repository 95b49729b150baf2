# Channel buffers. A net that feeds banks of both pairs (the staging
# register's write data)
# got one Steiner tree for all of them, with trunks straight across the
# banks between the channels, where no horizontal layer runs. Each pair,
# and the class map, gets its own buffer at the mouth of its channel, so
# that every tree reaches its pins down one channel from the band.
set block [ord::get_db_block]
set banks {}
set class_map ""
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend banks [$inst getName] }
        fakeram7_256x32 { set class_map $inst }
    }
}
set banks [lsort -dictionary $banks]
set band_bottom [ord::microns_to_dbu [expr {[ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getBBox] yMax]] \
    + $floorplan(macro_halo) + 1.0}]]
set mouths {}
foreach pair {0 1} {
    set west [[$block findInst [lindex $banks [expr {2 * $pair}]]] getBBox]
    set east [[$block findInst [lindex $banks [expr {2 * $pair + 1}]]] getBBox]
    dict set mouths [lindex $banks [expr {2 * $pair}]] [list pair$pair [expr {([$west xMax] + [$east xMin]) / 2}]]
    dict set mouths [lindex $banks [expr {2 * $pair + 1}]] [list pair$pair [expr {([$west xMax] + [$east xMin]) / 2}]]
}
dict set mouths [$class_map getName] [list map [expr {[[$class_map getBBox] xMax] + [ord::microns_to_dbu $floorplan(macro_halo)]}]]

set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[dict exists $mouths $name]} {
            lassign [dict get $mouths $name] group x
            dict lappend groups $group $iterm
            dict set spots $group $x
        }
    }
    if {[dict size $groups] < 2} continue
    dict for {group iterms} $groups {
        set buffer [odb::dbInst_create $block $master "split_${group}_[incr split]"]
        $buffer setLocation [dict get $spots $group] $band_bottom
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "[$buffer getName]_net"]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
    }
}
global_connect
utl::info FLW 62 "$split channel buffers on nets that feed more than one pair"
