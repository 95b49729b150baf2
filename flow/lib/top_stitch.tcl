# Scan chains of the top by location. Chains 0 to 3 take the clk flops in
# bands of equal count, north to south. The RTL already links scan_in through
# the front and the four walkers, so each of these chains starts here at walker
# 3's scan_out and runs west to scan_out. The register chain takes the reg_clk
# flops alone. Within the top a chain runs in columns, alternately down and up,
# and inverts at every flop, since SI is fed from QN.
set block [ord::get_db_block]

# Clock of a flop: its clock net traced back through buffers, inverters and
# clock gates to a port
proc clock_port {net} {
    global clock_of
    set start $net
    while {$net ne "NULL"} {
        if {[info exists clock_of($net)]} { return [set clock_of($start) $clock_of($net)] }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [set clock_of($start) [[lindex $bterms 0] getName]] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set bands {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq "reg_clk"} {
        lappend register_flops $flop
    } elseif {$clock eq "clk"} {
        lappend bands $flop
    } else {
        utl::error FLW 53 "scan flop [$inst getName] is clocked by neither clk nor reg_clk"
    }
}
set bands [lsort -integer -decreasing -index 2 $bands]
set count [llength $bands]
set column [ord::microns_to_dbu $scan(column_width)]
set core_chains [expr {$scan(chains) - 1}]

# Next flop of a chain: SI from the chain so far, and QN on a net of its own
proc link_flop {inst previous} {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    return [$output getNet]
}

set column_east [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu $floorplan(column_width)]}]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    if {$chain == $scan(register_chain)} {
        set band $register_flops
    } else {
        set index [expr {$chain < $scan(register_chain) ? $chain : $chain - 1}]
        set band [lrange $bands [expr {$index * $count / $core_chains}] [expr {($index + 1) * $count / $core_chains - 1}]]
    }
    # Flops east of the column (the partitions' reset registers in the
    # channels) join the chain on its way back from walker 3, east to west
    set keyed {}
    set outside {}
    foreach flop $band {
        lassign $flop inst x y
        if {$x > $column_east && $chain != $scan(register_chain)} {
            lappend outside [list $inst $x]
            continue
        }
        set slice [expr {$x / $column}]
        lappend keyed [list $inst $slice [expr {$slice % 2 ? $y : -$y}]]
    }
    set direction [expr {$chain == $scan(register_chain) ? "-increasing" : "-decreasing"}]
    set ordered [lsort -integer $direction -index 1 [lsort -integer -index 2 $keyed]]
    set ordered [concat [lsort -integer -decreasing -index 1 $outside] $ordered]

    # A chain must not leave the top from a synchronizer's first stage
    set last [expr {[llength $ordered] - 1}]
    if {[string match *first_stage* [[lindex $ordered $last 0] getName]]} {
        set ordered [lreplace $ordered $last-1 $last [lindex $ordered $last] [lindex $ordered $last-1]]
    }

    # The chain comes in from scan_in, or from the last walker
    if {$chain == $scan(register_chain)} {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    } else {
        set last_out [[$block findInst u_walker3] findITerm "scan_out\[$chain\]"]
        set previous [$last_out getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "u_walker3_scan_out_$chain"]
            $last_out connect $previous
        }
    }
    foreach item $ordered {
        set previous [link_flop [lindex $item 0] $previous]
    }

    # scan_out was tied low in the RTL; the tie goes once nothing else uses it
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
    }
    utl::info FLW 54 "scan chain $chain: [llength $ordered] flops of the top"
}
