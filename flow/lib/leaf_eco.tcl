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
#
# The stage runs in rounds (LEAF_ROUND, from 1), each choosing on the routes
# of the round before. A leaf that loses flops to a new buffer is routed
# again, and on top T its new route came out up to 45% longer (110 to
# 161 um, up to M7), so that flops left on it, under the limit before, read
# up to 103 ps at sign-off's typical corner. The next round reads those on
# the new routes. A round past leaf_eco(rounds) puts in nothing and warns
# of the flops still over.
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/lib/rvt_views.tcl
source flow/lib/clock_split.tcl
set size_in $::env(SIZE_IN)
set size_out $::env(SIZE_OUT)
set round $::env(LEAF_ROUND)
read_db $build/$size_in.odb
read_corner_views {slow fast}
read_rvt_corner_views {slow fast}
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
extract_corners $build/$size_out.spef {slow fast}
report_stage 5_6_before_leaf_r$round

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set known {}
foreach inst [$block getInsts] { dict set known [$inst getName] 1 }

# Flops over the limit, by the clock net that drives them. A net that a
# round has given a leaf buffer drives that buffer as well as its flops
# left, and those are read again on its new route.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] <= $leaf_eco(slew)} continue
        lassign [$iterm getAvgXY] found x y
        lappend points [list [expr {$x / double($units)}] [expr {$y / double($units)}] $pin]
    }
    if {[llength $points]} { lappend leaves [list [$net getName] $points] }
}

set over 0
foreach leaf $leaves { incr over [llength [lindex $leaf 1]] }
if {$round > $leaf_eco(rounds)} {
    if {$over} {
        utl::warn FLW 173 "leaf ECO: $over flops on [llength $leaves] clock leaves still over $leaf_eco(slew) ps after $leaf_eco(rounds) rounds"
    } else {
        utl::info FLW 174 "leaf ECO: no flop over $leaf_eco(slew) ps after $leaf_eco(rounds) rounds"
    }
    set leaves {}
} elseif {!$over} {
    utl::info FLW 174 "leaf ECO: no flop over $leaf_eco(slew) ps after [expr {$round - 1}] rounds"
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
            -buffer_name clkbuf_leaf_r${round}_ -net_name clknet_leaf_r${round}_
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
utl::info FLW 171 "leaf ECO, round $round: $over flops over $leaf_eco(slew) ps on [llength $leaves] clock leaves, $added buffers; those flops at [format %.1f $worst_slew] ps after on placement's estimate of the new nets (the next round reads the routes); worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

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
