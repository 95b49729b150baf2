# The clock trunk: double width and spacing on M6 and M7, where over the
# partitions it has to run. Other nets take no wide rule: on the reg_clk
# root, whose pin is on the die's edge, one stopped global routing (GRT-0228).
# The clock balance stage writes the rule into its database already.
set trunk [[ord::get_db_block] findNonDefaultRule trunk]
if {$trunk eq "NULL"} {
    create_ndr -name trunk -spacing {M6:0.064 M7:0.064} -width {M6:0.064 M7:0.064}
    set trunk [[ord::get_db_block] findNonDefaultRule trunk]
}
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_(root|trunk_\d+)_out$} [$net getName]]} {
        $net setNonDefaultRule $trunk
    } elseif {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
