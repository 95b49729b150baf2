# Scan chains by location. The flops are cut into bands of equal count, north
# to south, one chain a band; each chain runs from scan_in on the west edge
# to scan_out on the east edge in columns, alternately down and up. Chains
# invert at every flop, since SI is fed from QN.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -decreasing -index 2 $flops]
set count [llength $flops]
set column [ord::microns_to_dbu $scan(column_width)]

for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $scan(chains)}] [expr {($chain + 1) * $count / $scan(chains) - 1}]]
    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set slice [expr {$x / $column}]
        lappend keyed [list $inst $slice [expr {$slice % 2 ? $y : -$y}]]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach item $ordered {
        set inst [lindex $item 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    # scan_out was tied low in the RTL; the tie goes once nothing else uses it
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
    utl::info FLW 40 "scan chain $chain: [llength $ordered] flops"
}
