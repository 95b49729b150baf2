# Sizing ECO on the final routes, first of its two sessions: the choice.
# Each round reads the routed database that SIZE_IN names and writes the
# stage that SIZE_OUT names; a second round judges the first one's routes.
# After the threshold stage the last slew and setup misses of a level sit
# on nets whose routes came out longer than the ECO's estimate (walker:
# INVx1 drivers of the staging bits, routed 70 to 120 um to both pairs'
# channels), and on paths whose cells are all SLVT already. A larger cell
# of the same function and threshold mends them without new nets. This
# session reads the routed database with its extraction, tries the larger
# twins of each miss's cells one at a time against the extracted wires,
# keeps a size only where it mends the miss without taking a hold path
# under its margin or a setup path under its own, and writes the choices
# to a list that the second session (size_route.tcl) applies to the
# routed database before its touched nets are routed again.
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/lib/rvt_views.tcl
# The routed database that a round reads, and the stage that it writes
set size_in $::env(SIZE_IN)
set size_out $::env(SIZE_OUT)
set tag [join [lrange [split $size_out _] 0 1] _]
read_db $build/$size_in.odb
read_corner_views {slow fast}
read_rvt_corner_views {slow fast}
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]
# Where clock leaves are split too (resize(leaf_slew), the top), the new
# leaf nets are estimated from placement and every other net keeps its
# extraction, as in the timing ECO
if {[info exists resize(leaf_slew)]} { estimate_parasitics -placement }
extract_corners $build/$size_out.spef {slow fast}
report_stage ${tag}_before_size

set block [ord::get_db_block]

# Slew is judged inside the limit by resize(slew_margin) percent, since the
# touched nets are routed again and the resized cells move a few sites
set limit [expr {$resize(slew_limit) * (1.0 - $resize(slew_margin) / 100.0)}]
set_max_transition $limit [current_design]
set setup_margin $resize(setup_margin)
set hold_margin $resize(hold_margin)

# Larger cells of an instance's function and threshold, smallest first:
# the kit names a cell by its function, its drive after an x and its
# threshold, so the cells that share the first and the last, with the same
# pins, are its sizes, of which the next resize(sizes) are tried; flops
# may grow, other cells only within the repair rules' cells
proc larger_cells {inst} {
    global kit resize
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(SL|L|R)$} $name -> function flavour]} { return {} }
    set pins {}
    foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
    set pins [lsort $pins]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other_master [$lib getMasters] {
            set other [$other_master getName]
            if {$other eq $name || ![regexp "^[string map {+ \\+} $function]x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $other]} continue
            set other_pins {}
            foreach mterm [$other_master getMTerms] { lappend other_pins [$mterm getName] }
            if {[lsort $other_pins] ne $pins} continue
            set barred 0
            foreach pattern $kit(dont_use) {
                if {[string match $pattern $other] && !([string match SDFH* $other] && [string match SDFH* $name])} {
                    set barred 1
                }
            }
            if {$barred || ![llength [get_lib_cells -quiet */$other]]} continue
            set other_area [expr {[$other_master getWidth] * [$other_master getHeight]}]
            if {$other_area <= $area} continue
            lappend found [list $other_area $other]
        }
    }
    set names {}
    foreach entry [lrange [lsort -integer -index 0 $found] 0 [expr {$resize(sizes) - 1}]] {
        lappend names [lindex $entry 1]
    }
    return $names
}

proc drives_clock {inst} {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        if {[sta::is_clock $pin]} { return 1 }
    }
    return 0
}

# Pins over the (tightened) slew or capacitance limit at any corner loaded
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
    }
    return [dict keys $pins]
}

proc hold_count {} {
    global hold_margin
    return [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
        -endpoint_path_count 1]]
}

proc setup_ends {} {
    global setup_margin
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
            -endpoint_path_count 1] {
        set names {}
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [drives_clock $inst]} continue
            dict set names [$inst getName] 1
        }
        lappend ends [list [get_full_name [$path_end pin]] [$path_end slack] [dict keys $names]]
    }
    return $ends
}

proc end_slack {pin_name} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {![llength $pins]} { set pins [get_ports -quiet $pin_name] }
    if {![llength $pins]} { utl::error FLW 139 "sizing ECO: no pin or port $pin_name" }
    return [get_property [lindex $pins 0] slack_max]
}

# Highest slew at the loads of an instance's output nets and at its own
# inputs, whose nets its larger pins load more
proc local_slew {name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach other [get_pins -quiet -of_objects $net] {
            set slew [get_property $other slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

proc resize {name master} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# Cells of the paths under a margin that this round resized go back to
# the size they had before it
proc take_back {path_ends changed} {
    set back {}
    foreach path_end $path_ends {
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst ne "NULL" && [dict exists $changed [$inst getName]]} {
                dict set back [$inst getName] [dict get $changed [$inst getName]]
            }
        }
    }
    return $back
}

set sizes {}
# Cells that went back for hold or setup keep their size
set kept {}
set start_slew [llength [slew_violators]]
set start_setup [llength [setup_ends]]
set start_hold [hold_count]
utl::info FLW 140 "sizing ECO: $start_slew slew or capacitance pins within [format %.1f $limit] ps, $start_setup setup endpoints under $setup_margin ps, $start_hold hold endpoints under $hold_margin ps"
for {set round 1} {$round <= $resize(rounds)} {incr round} {
    # Instance name to its master before this round
    set changed {}
    # Slew: the driver of each net over the limit takes the smallest larger
    # size that clears its loads and inputs, or else the one that comes
    # nearest, if that gains a picosecond
    set drivers {}
    foreach pin_name [slew_violators] {
        set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {![llength $pins]} continue
        set net [get_nets -quiet -of_objects $pins]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            if {$inst eq "NULL" || [drives_clock $inst] || [[$inst getMaster] isBlock]} continue
            dict set drivers [$inst getName] $inst
        }
    }
    foreach {name inst} $drivers {
        if {[dict exists $kept $name]} continue
        set original [[$inst getMaster] getName]
        set best $original
        set best_slew [local_slew $name]
        foreach candidate [larger_cells $inst] {
            resize $name $candidate
            set slew [local_slew $name]
            if {$slew < $best_slew - 1.0} {
                set best $candidate
                set best_slew $slew
            }
            if {$slew <= $limit} break
        }
        resize $name $best
        if {$best ne $original} {
            dict set changed $name $original
            utl::info FLW 141 "sizing ECO: $name $original to $best for slew ([format %.1f $best_slew] ps)"
        }
    }
    # Setup: on each endpoint under the margin, the cell whose larger size
    # gains the endpoint most
    foreach entry [setup_ends] {
        lassign $entry end - names
        set best ""
        set slack [end_slack $end]
        set best_slack $slack
        foreach name $names {
            if {[dict exists $kept $name]} continue
            set inst [$block findInst $name]
            set original [[$inst getMaster] getName]
            foreach candidate [larger_cells $inst] {
                resize $name $candidate
                set gained [end_slack $end]
                if {$gained > $best_slack + 1.0} {
                    set best [list $name $original $candidate]
                    set best_slack $gained
                }
            }
            resize $name $original
        }
        if {$best ne ""} {
            lassign $best name original candidate
            resize $name $candidate
            if {![dict exists $changed $name]} { dict set changed $name $original }
            utl::info FLW 142 "sizing ECO: $name $original to $candidate for setup at $end ([format %.1f $slack] to [format %.1f $best_slack] ps)"
        }
    }
    if {![dict size $changed]} break
    # A resized cell on a hold path under the margin, or on a setup path
    # that this round took under its margin, goes back
    set back [take_back [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
        -endpoint_path_count 1] $changed]
    if {[llength [setup_ends]] > $start_setup} {
        set back [dict merge $back [take_back [find_timing_paths -path_delay max -slack_max $setup_margin \
            -group_path_count 100000 -endpoint_path_count 1] $changed]]
    }
    foreach {name master} $back {
        resize $name $master
        dict set kept $name 1
        dict unset changed $name
    }
    foreach {name original} $changed {
        set now [[[$block findInst $name] getMaster] getName]
        if {[dict exists $sizes $name]} { set original [lindex [dict get $sizes $name] 0] }
        dict set sizes $name [list $original $now]
    }
    utl::info FLW 143 "sizing round $round: [dict size $changed] cells resized, [dict size $back] taken back; [llength [slew_violators]] slew or capacitance pins, [llength [setup_ends]] setup endpoints, [hold_count] hold endpoints under their margins"
}
report_stage ${tag}_size_choice

# Nets still over the limit whose loads no size of the driver serves are
# wire-bound (front: a BUFx24 whose output slews 33 ps feeds 68 scan
# enables at 358 ps over 18 fF of M2 and M3; walker: a NAND2x2 that drives
# 35 fF of wire to loads 46 um east and 20 um west): where every load has
# resize(split_slack) ps of setup slack, or is not timed, the second
# session gives each group of at most resize(split_loads) nearby loads a
# buffer of its own, whatever the net's number of loads
set splits {}
foreach pin_name [slew_violators] {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {![llength $pins]} continue
    set net [get_nets -quiet -of_objects $pins]
    if {![llength $net] || [dict exists $splits [get_full_name $net]]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set slack_ok 1
    foreach load $loads {
        set slack [get_property $load slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $resize(split_slack)} { set slack_ok 0 }
    }
    if {!$slack_ok} continue
    set inst [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
    if {$inst eq "NULL" || [drives_clock $inst]} continue
    # The buffers take the driver's threshold; behind a partition's or an
    # SRAM's output pin (top: 118 um from a walker's read-data pin to the
    # configuration registers) they take that of the first load of the kit,
    # or the low threshold
    set flavour L
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
        foreach load $loads {
            set load_inst [sta::sta_to_db_inst [$load instance]]
            if {$load_inst ne "NULL" && [regexp {_ASAP7_75t_(SL|L|R)$} [[$load_inst getMaster] getName] -> flavour]} break
        }
    }
    dict set splits [[sta::sta_to_db_net $net] getName] "BUFx4_ASAP7_75t_$flavour"
}

# Clock leaves whose flops' clock pins read over resize(leaf_slew) ps on
# the final routes get a buffer for each group of flops within
# resize(leaf_span) um, as in the timing ECO, whose split judged the routes
# before the level was routed again (top: a reorder-buffer entry's leaf,
# under the limit there, gave five flops 63 ps at the typical corner on
# the final routes, against 60). The buffers are put in here and timed on
# placement's estimate of their nets; if they leave more hold endpoints or
# setup endpoints under the margins than before, none is kept. The second
# session puts the same buffers into the routed database.
set leaf_rows {}
if {[info exists resize(leaf_slew)]} {
    source flow/lib/clock_split.tcl
    set known {}
    foreach inst [$block getInsts] { dict set known [$inst getName] 1 }
    set hold_before [hold_count]
    set setup_before [llength [setup_ends]]
    split_slow_leaves $resize(leaf_slew) $resize(leaf_span) $resize(leaf_buffer)
    foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]]} continue
        set from ""
        set to ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isInputSignal]} { set from $net }
            if {[$iterm isOutputSignal]} { set to $net }
        }
        if {$from eq "" || $to eq ""} { utl::error FLW 161 "sizing ECO: leaf buffer [$inst getName] is not connected" }
        lassign [$inst getLocation] x y
        foreach iterm [$to getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lappend leaf_rows [list [$inst getName] [[$inst getMaster] getName] $x $y [$from getName] [$to getName] \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    set hold_after [hold_count]
    set setup_after [llength [setup_ends]]
    utl::info FLW 162 "sizing ECO: leaf buffers leave $hold_after hold endpoints under $hold_margin ps ($hold_before before) and $setup_after setup endpoints under $setup_margin ps ($setup_before before)"
    if {$hold_after > $hold_before || $setup_after > $setup_before} {
        utl::warn FLW 163 "sizing ECO: no clock leaf is split, since the buffers take endpoints under the margins"
        set leaf_rows {}
    }
}
set out [open $build/$size_out.leaves w]
puts $out "# Clock leaf buffers that the sizing ECO puts in, a row for each load: buffer, master, x, y (database units), leaf net, new net, load instance, load pin"
foreach row $leaf_rows { puts $out [join $row { }] }
close $out

set out [open $build/$size_out.sizes w]
puts $out "# Cells that the sizing ECO resizes: instance, master before, master after"
foreach {name entry} $sizes { puts $out "$name [join $entry { }]" }
close $out
set out [open $build/$size_out.splits w]
puts $out "# Nets whose loads the sizing ECO splits into groups, each with a buffer: net, buffer master"
foreach {name master} $splits { puts $out "$name $master" }
close $out
utl::info FLW 144 "sizing ECO: [dict size $sizes] cells to resize, [dict size $splits] nets to split, [llength $leaf_rows] flops on new clock leaf buffers, written to $build/$size_out.sizes, .splits and .leaves"
