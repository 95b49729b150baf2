# Clock leaves whose wires give their flops too much slew, split after
# routing

# Halves of a list of points {x y item}, split across the longer side of
# their box
proc bisect {points} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc half_perimeter {points} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A clock leaf with a flop over `slew` ps of clock slew gets a buffer for
# each group of its flops within `span` um (half perimeter), at the group's
# centroid. In the front each profile word's gate drives its 13 flops
# through one buffer over up to 58 um, which gave them 130 ps of clock slew
# at the typical corner and 137 ps at the slow one. Clock slew on these
# wires hardly changes with the corner.
proc split_slow_leaves {slew span master} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set points {}
        set leaf 1
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match SDFH* [[$inst getMaster] getName]]} { set leaf 0; break }
            lassign [$iterm getAvgXY] found x y
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lappend points [list [expr {$x / double($units)}] [expr {$y / double($units)}] $pin]
        }
        if {$leaf && [llength $points] > 1 && $worst > $slew} {
            lappend leaves [list $net $points]
        }
    }
    set added 0
    foreach leaf $leaves {
        lassign $leaf net points
        set open [list $points]
        set groups {}
        while {[llength $open]} {
            set group [lindex $open 0]
            set open [lrange $open 1 end]
            if {[llength $group] > 1 && [half_perimeter $group] > $span} {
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
            insert_buffer -load_pins $pins -buffer_cell $master \
                -location [list [expr {$sx / $count}] [expr {$sy / $count}]] \
                -buffer_name clkbuf_split -net_name clknet_split
            incr added
        }
    }
    utl::info FLW 95 "[llength $leaves] clock leaves over $slew ps split by $added buffers"
}
