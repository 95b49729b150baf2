# Clock leaf ECO on the final routes, first of its two sessions: the choice.
# The sizing rounds judge a clock leaf split by the endpoints that its
# buffers take under their margins and, where any falls, split no leaf; on
# top R they left a reorder-buffer leaf (one BUFx12 driving 13 flops spread
# over 39 by 34 um) whose three furthest flops read 68 ps of clock slew at
# sign-off's typical corner, against its 60. This session gives the flops
# over leaf_eco(slew) at the slow corner, and only those, a buffer of
# leaf_eco(buffer) for each group of them within leaf_eco(span) um (half
# perimeter), at the group's centroid, and writes the buffers as rows of
# the list that the sizing ECO's second session (size_route.tcl) reads for
# clock leaf buffers. The hold ECO after it mends the hold endpoints that
# the later clock of those flops takes under its margin.
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/lib/rvt_views.tcl
source flow/lib/clock_split.tcl
set size_in $::env(SIZE_IN)
set size_out $::env(SIZE_OUT)
read_db $build/$size_in.odb
read_corner_views {slow fast}
read_rvt_corner_views {slow fast}
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
extract_corners $build/$size_out.spef {slow fast}
report_stage 5_6_before_leaf

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set known {}
foreach inst [$block getInsts] { dict set known [$inst getName] 1 }

# Flops over the limit, by leaf: a leaf is a clock net whose loads are all
# scan flops
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set points {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} { set leaf 0; break }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] <= $leaf_eco(slew)} continue
        lassign [$iterm getAvgXY] found x y
        lappend points [list [expr {$x / double($units)}] [expr {$y / double($units)}] $pin]
    }
    if {$leaf && [llength $points]} { lappend leaves [list [$net getName] $points] }
}

# Rows as the second session reads clock leaf buffers: buffer, master, x, y
# (database units), leaf net, new net, load instance, load pin
set rows {}
set added 0
foreach leaf $leaves {
    lassign $leaf net_name points
    set open [list $points]
    set groups {}
    while {[llength $open]} {
        set group [lindex $open 0]
        set open [lrange $open 1 end]
        if {[llength $group] > 1 && [half_perimeter $group] > $leaf_eco(span)} {
            lappend open {*}[bisect $group]
        } else {
            lappend groups $group
        }
    }
    foreach group $groups {
        set sx 0.0
        set sy 0.0
        set pins {}
        foreach point $group {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
            lappend pins [lindex $point 2]
        }
        set count [llength $group]
        insert_buffer -load_pins $pins -buffer_cell $leaf_eco(buffer) \
            -location [list [expr {$sx / $count}] [expr {$sy / $count}]] \
            -buffer_name clkbuf_leaf_eco -net_name clknet_leaf_eco
        set buffer ""
        foreach inst [$block getInsts] {
            if {![dict exists $known [$inst getName]]} { set buffer $inst }
        }
        if {$buffer eq ""} { utl::error FLW 172 "leaf ECO: no buffer put in on $net_name" }
        dict set known [$buffer getName] 1
        lassign [$buffer getLocation] bx by
        set new_net [[[$buffer findITerm Y] getNet] getName]
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            lappend rows [list [$buffer getName] $leaf_eco(buffer) $bx $by $net_name $new_net \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        incr added
    }
}
estimate_parasitics -placement
set worst_slew 0.0
foreach leaf $leaves {
    foreach point [lindex $leaf 1] {
        set worst_slew [expr {max($worst_slew, [get_property [lindex $point 2] slew_max])}]
    }
}
utl::info FLW 171 "leaf ECO: [llength $leaves] clock leaves with flops over $leaf_eco(slew) ps, $added buffers; those flops at [format %.1f $worst_slew] ps after, on placement's estimate of the new nets; worst slack [format %.1f [sta::worst_slack_cmd max]] ps, hold [format %.1f [sta::worst_slack_cmd min]] ps"

set out [open $build/$size_out.leaves w]
puts $out "# Clock leaf buffers that the leaf ECO puts in, a row for each load: buffer, master, x, y (database units), leaf net, new net, load instance, load pin"
foreach row $rows { puts $out [join $row { }] }
close $out
set out [open $build/$size_out.sizes w]
puts $out "# Cells that the leaf ECO resizes: none"
close $out
set out [open $build/$size_out.splits w]
puts $out "# Nets that the leaf ECO splits: none"
close $out
