# Timing ECO on a routed partition: slow clock leaves split, then slew,
# capacitance, setup and hold repaired on extracted parasitics. Only the
# new, resized and moved cells' nets lose their wires and are routed again,
# with every other wire in place.
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
read_stage_corners 5_2_route
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]
set_repair_rules
set_routing_layers -signal M2-$floorplan(top_layer) -clock M4-$floorplan(top_layer)
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
extract_corners $build/5_3_eco.spef {slow fast}
report_stage 5_3_before_eco

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Signal nets of an instance
proc inst_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
    }
    return $names
}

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
    global block units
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

# Cells, their masters, places and nets before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [inst_nets $inst]]
}

global_route -start_incremental
if {[info exists eco(leaf_slew)]} { split_slow_leaves $eco(leaf_slew) $eco(leaf_span) $eco(leaf_buffer) }
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_design
repair_timing -setup -hold -setup_margin $eco(setup_margin) -hold_margin $eco(hold_margin) \
    -max_buffer_percent $cts(max_buffer_percent)

# New and resized cells move, the rest stay where they are
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
set reach {}
if {[info exists place(max_displacement)]} { set reach [list -max_displacement $place(max_displacement)] }
detailed_placement {*}$reach
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets of every new, resized or moved cell, and of every removed one
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            dict unset before $name
            continue
        }
        dict unset before $name
    }
    incr changed
    foreach net [inst_nets $inst] { dict set touched $net 1 }
}
dict for {name record} $before {
    incr changed
    foreach net [lindex $record 2] { dict set touched $net 1 }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 96 "timing ECO: $changed new, resized, moved or removed cells, $destroyed nets to route again"
global_route -end_incremental -congestion_report_file $build/5_3_eco.congestion.rpt
detailed_route -output_drc $build/5_3_eco.drc.rpt -droute_end_iter $eco(route_iterations) -verbose 1
write_db $build/5_3_eco.odb
