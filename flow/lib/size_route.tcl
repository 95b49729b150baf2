# Sizing ECO on the final routes, second of its two sessions: the routed
# database of SIZE_IN takes the sizes and load splits that size_eco.tcl
# chose, the resized and new cells are legalized with every other cell
# locked, the nets on their pins lose their wires and get new global
# routes, and detailed routing continues on the whole level. The database is read
# afresh, since the extraction in the first session takes the wires'
# patches out of the database it reads.
#
# The same session ends the last routing violations: the nets that the
# router's last report names lose their wires and are routed again, up to
# resize(ripup_attempts) times while an attempt gains (front: 3 to 0 in one
# attempt). Cells are not moved away from a violation: with the two cells
# of the walker's one violation beside a supply via stack moved 0.6 um
# along with its 45 resized cells, its routing read 6,664 violations after
# the first round and 670 after the fifth, where a trial with 40 of those
# sizes and no move read 2,237 and 12, and ended at that 1.
source flow/lib/common.tcl
source flow/lib/route_continue.tcl
# The routed database that a round reads with its router's last report, and
# the stage that it writes
set size_in $::env(SIZE_IN)
set size_in_drc $::env(SIZE_IN_DRC)
set size_out $::env(SIZE_OUT)
read_db $build/$size_in.odb
if {[info exists place(padding)]} {
    set_placement_padding -global -left $place(padding) -right $place(padding)
}
set_routing_layers -signal M2-$floorplan(top_layer) -clock M4-$floorplan(top_layer)
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc violation_count {report} {
    set in [open $report]
    set count [regexp -all {violation type:} [read $in]]
    close $in
    return $count
}

# Each net on an instance's signal pins loses its wire
proc unroute_instance {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}

# Cells placed other than as given stay where they are around a legalization
proc legalize_only {moving} {
    global block place
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set reach {}
    if {[info exists place(max_displacement)]} { set reach [list -max_displacement $place(max_displacement)] }
    detailed_placement {*}$reach
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# The lines of a list that the first session wrote, each as its words (not
# a Tcl list: the names keep their backslashes), with the given count
proc read_rows {path count} {
    set rows {}
    set in [open $path]
    foreach line [split [read $in] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != $count} { utl::error FLW 145 "sizing ECO: cannot read '$line' in $path" }
        lappend rows $fields
    }
    close $in
    return $rows
}

# Sizes chosen on the extracted routes: instance, master before and after
set sizes {}
foreach row [read_rows $build/$size_out.sizes 3] { dict set sizes [lindex $row 0] [lrange $row 1 2] }

# Nets whose loads go to buffers of their own, in groups: net, buffer master
set splits {}
foreach row [read_rows $build/$size_out.splits 2] { dict set splits {*}$row }

# Loads, as {iterm x y}, halved across their longer side until each group
# has no more than the limit
proc load_groups {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs {}
    set ys {}
    foreach point $points { lappend xs [lindex $point 1]; lappend ys [lindex $point 2] }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [load_groups [lrange $sorted $half end] $limit]]
}

# Each group of a net's loads gets a buffer on the net: at the group's
# centre where that lies within resize(repeat_reach) of the driver, so that
# it splits the load, and halfway between the driver and the centre where
# it lies further, so that it repeats the signal (walker: net2, one load
# 117 um from its input buffer). Splitters of the front's scan-enable net,
# 2 to 16 um from its driver, put halfway crowded the driver so that its
# routing stopped at 157 violations, where at the groups' centres it ended
# at 1.
proc split_net {name master_name} {
    global block resize
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 155 "sizing ECO: no net $name to split" }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 156 "sizing ECO: no master $master_name" }
    set points {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
        if {![$iterm isInputSignal]} continue
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lappend points [list $iterm $x $y]
    }
    set made {}
    foreach group [load_groups $points $resize(split_loads)] {
        set index 0
        while {[$block findInst split_slew_$index] ne "NULL"} { incr index }
        set buffer [odb::dbInst_create $block $master split_slew_$index]
        set output [odb::dbNet_create $block split_slew_${index}_net]
        set sx 0
        set sy 0
        foreach point $group {
            lassign $point iterm x y
            $iterm disconnect
            $iterm connect $output
            incr sx $x
            incr sy $y
        }
        set count [llength $group]
        set cx [expr {$sx / $count}]
        set cy [expr {$sy / $count}]
        lassign [lrange [$driver getAvgXY] 1 2] dx dy
        if {hypot($cx - $dx, $cy - $dy) > $resize(repeat_reach) * [$block getDbUnitsPerMicron]} {
            set cx [expr {($cx + $dx) / 2}]
            set cy [expr {($cy + $dy) / 2}]
        }
        $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
            if {[$iterm isOutputSignal]} { $iterm connect $output }
        }
        lappend made [$buffer getName]
    }
    utl::info FLW 157 "sizing ECO: net $name splits into [llength $made] groups of at most $resize(split_loads) loads, each with a $master_name"
    return $made
}

# Clock leaf buffers that the first session put in, a row for each load:
# buffer, master, x, y, leaf net, new net, load instance, load pin
set leaves {}
foreach row [read_rows $build/$size_out.leaves 8] {
    dict lappend leaves [lindex $row 0] [lrange $row 1 end]
}

proc add_leaf_buffer {name loads} {
    global block
    lassign [lindex $loads 0] master_name x y from_name to_name
    set master [[ord::get_db] findMaster $master_name]
    set from [$block findNet $from_name]
    if {$master eq "NULL" || $from eq "NULL" || [$block findInst $name] ne "NULL" || [$block findNet $to_name] ne "NULL"} {
        utl::error FLW 164 "sizing ECO: cannot put leaf buffer $name ($master_name) on net $from_name"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set to [odb::dbNet_create $block $to_name]
    $to setSigType [$from getSigType]
    foreach load $loads {
        lassign $load - - - - - inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { utl::error FLW 165 "sizing ECO: no instance $inst_name for leaf buffer $name" }
        set iterm [$inst findITerm $pin_name]
        if {[$iterm getNet] ne $from} { utl::error FLW 166 "sizing ECO: $inst_name/$pin_name is not on $from_name" }
        $iterm disconnect
        $iterm connect $to
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $from }
        if {[$iterm isOutputSignal]} { $iterm connect $to }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set resized 0
if {[dict size $sizes] || [dict size $splits] || [dict size $leaves]} {
    global_route -start_incremental
    set moving {}
    foreach {name entry} $sizes {
        lassign $entry before after
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { utl::error FLW 146 "sizing ECO: no instance $name" }
        if {[[$inst getMaster] getName] ne $before} {
            utl::error FLW 147 "sizing ECO: $name is [[$inst getMaster] getName], not $before"
        }
        set master [[ord::get_db] findMaster $after]
        if {$master eq "NULL" || ![$inst swapMaster $master]} { utl::error FLW 148 "sizing ECO: $name cannot take $after" }
        dict set moving $name 1
        incr resized
    }
    set buffers 0
    foreach {name master} $splits {
        foreach buffer [split_net $name $master] {
            dict set moving $buffer 1
            incr buffers
        }
    }
    foreach {name loads} $leaves {
        add_leaf_buffer $name $loads
        dict set moving $name 1
        incr buffers
    }
    if {$buffers} { global_connect }
    set places {}
    foreach name [dict keys $moving] { dict set places $name [[$block findInst $name] getLocation] }
    legalize_only $moving
    set nets 0
    set moved 0
    foreach name [dict keys $moving] {
        set inst [$block findInst $name]
        if {[$inst getLocation] ne [dict get $places $name]} { incr moved }
        incr nets [unroute_instance $inst]
    }
    global_route -end_incremental -congestion_report_file $build/$size_out.congestion.rpt
    utl::info FLW 149 "sizing ECO: $resized cells resized, $buffers buffers added, $moved placed elsewhere by legalization, $nets nets unrouted"
    continue_routing $build/$size_out.drc.rpt $route(continue_iterations) 5
} else {
    file copy -force $build/$size_in_drc.drc.rpt $build/$size_out.drc.rpt
}
set violations [violation_count $build/$size_out.drc.rpt]
utl::info FLW 150 "sizing ECO: $violations routing violations after its routing"

# Signal nets that a report names
proc named_nets {report} {
    global block
    set in [open $report]
    set text [read $in]
    close $in
    set found {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set found $name 1
    }
    return [dict keys $found]
}

# A violation between a signal net and a supply shape that the router
# leaves where it was (front: an M3 wire on the track 9 nm from the end of
# a VSS via stack's M3 bar, found there again after each rip-up) gets a
# routing obstruction on its layer over the marker, grown by the layer's
# pitch on every side, so that the net's new route keeps off that track;
# the obstructions go once the attempt has routed
proc guard_supplies {report} {
    global block
    set tech [[ord::get_db] getTech]
    set units [$block getDbUnitsPerMicron]
    set in [open $report]
    set text [read $in]
    close $in
    set guards {}
    foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        if {![regexp {srcs:([^\n]*)} $entry -> sources]} continue
        set supply 0
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isSpecial]} { set supply 1 }
        }
        if {!$supply} continue
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $entry \
                -> x1 y1 x2 y2 layer_name]} {
            utl::error FLW 159 "sizing ECO: cannot read the place of a violation in $report"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { utl::error FLW 160 "sizing ECO: no layer $layer_name" }
        set grow [$layer getPitch]
        lappend guards [odb::dbObstruction_create $block $layer \
            [expr {round($x1 * $units) - $grow}] [expr {round($y1 * $units) - $grow}] \
            [expr {round($x2 * $units) + $grow}] [expr {round($y2 * $units) + $grow}]]
    }
    return $guards
}

# The padding holds for the cells that this stage placed; the ECO before it
# placed its buffers without it, so the check is of overlaps and sites.
# The attempts below move no cell.
set_placement_padding -global -left 0 -right 0
check_placement

# The routes of the attempt with the fewest violations are kept, the
# routing before the attempts included (front, second round: 2, then 1,
# then 2 again)
set best $violations
set best_attempt 0
set kept_db $build/$size_out.kept.odb
set kept_drc $build/$size_out.kept.drc.rpt
if {$violations > 0} {
    write_db $kept_db
    file copy -force $build/$size_out.drc.rpt $kept_drc
}
set attempt_routed 0
for {set attempt 1} {$violations > 0 && $attempt <= $resize(ripup_attempts)} {incr attempt} {
    set nets [named_nets $build/$size_out.drc.rpt]
    set guards [guard_supplies $build/$size_out.drc.rpt]
    set unrouted 0
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    if {!$unrouted} {
        foreach guard $guards { odb::dbObstruction_destroy $guard }
        break
    }
    utl::info FLW 152 "sizing ECO: attempt $attempt on $violations violations, $unrouted nets unrouted, [llength $guards] supply guards"
    continue_routing $build/$size_out.drc.rpt $route(continue_iterations) 5
    foreach guard $guards { odb::dbObstruction_destroy $guard }
    set before $violations
    set violations [violation_count $build/$size_out.drc.rpt]
    set attempt_routed $attempt
    utl::info FLW 153 "sizing ECO: $violations routing violations after attempt $attempt"
    if {$violations < $best} {
        set best $violations
        set best_attempt $attempt
        if {$violations > 0} {
            write_db $kept_db
            file copy -force $build/$size_out.drc.rpt $kept_drc
        }
    }
    # An attempt that gains nothing is not repeated
    if {$violations >= $before} break
}
if {$best_attempt == $attempt_routed} {
    write_db $build/$size_out.odb
} else {
    utl::info FLW 158 "sizing ECO: keeps the routes of attempt $best_attempt ($best violations), not those of attempt $attempt_routed ($violations)"
    file rename -force $kept_db $build/$size_out.odb
    file rename -force $kept_drc $build/$size_out.drc.rpt
}
file delete -force $kept_db $kept_drc
