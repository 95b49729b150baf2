# Threshold swap on the routed database, after the timing ECO has routed the
# level again: the last setup and slew misses on the new routes are mended
# by giving cells their SLVT twins, whose layout differs from the LVT cell
# only in the threshold implant (same outline, pins and obstructions), so
# no cell moves, no wire changes and the extraction stays exact. Hold is
# read after every round; a swap that leaves a hold endpoint under its
# margin goes back to LVT. Then the hold misses that the ECO's new routes
# left are mended the same way, by slower twins: an SLVT cell on the path
# goes back to LVT and an LVT logic cell, buffer or launching flop takes
# RVT; clock buffers and gates keep their cells.
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/lib/rvt_views.tcl
read_db $build/5_3_eco_continue.odb
# The RVT cells' layouts, for the hold swaps, read before the timing views
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
    read_lef -library $kit(platform)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
read_corner_views {slow fast}
read_rvt_corner_views {slow fast}
# The extraction takes the wires' patches out of the database that it reads
# (sign-off then found 14,273 M2 areas under the minimum on the front), so
# the swaps go into this copy of the routed database, written before it
set base $build/5_4_vt_eco.base.odb
write_db $base
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]
extract_corners $build/5_4_vt_eco.spef {slow fast}
report_stage 5_4_before_vt

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# The SLVT twin of an LVT cell, or "" if it has none
proc slvt_twin {inst} {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} { return "" }
    set cells [get_lib_cells -quiet */$twin]
    if {![llength $cells]} { return "" }
    return [lindex $cells 0]
}

# Clock buffers and gates keep their cells: a faster one moves its
# registers' clock (walker: port skew 73 ps against 35 ps)
proc drives_clock {inst} {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        if {[sta::is_clock $pin]} { return 1 }
    }
    return 0
}

# Instances of the data cells on a path, from its start to its end
proc path_instances {path_end} {
    set names {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [drives_clock $inst]} continue
        dict set names [$inst getName] $inst
    }
    return [dict values $names]
}

proc hold_failures {margin} {
    return [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1]
}

set setup_margin $eco(vt_setup_margin)
set hold_margin $eco(vt_hold_margin)
# Cells whose swap broke hold stay LVT
set kept {}
set swaps 0
set reverted 0
set before_hold [llength [hold_failures $hold_margin]]

for {set round 1} {$round <= 20} {incr round} {
    set changed {}
    # Setup: every LVT cell on a path under the margin
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        foreach inst [path_instances $path_end] {
            set name [$inst getName]
            if {[dict exists $kept $name] || [dict exists $changed $name]} continue
            set twin [slvt_twin $inst]
            if {$twin ne ""} { dict set changed $name [list $inst [[$inst getMaster] getName] $twin] }
        }
    }
    # Slew and capacitance: the driver of each net over its limit at any corner
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        # The report names pins unescaped, and brackets would match as a set
        set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {![llength $pins]} continue
        set net [get_nets -quiet -of_objects $pins]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            if {$inst eq "NULL"} continue
            set name [$inst getName]
            if {[dict exists $kept $name] || [dict exists $changed $name] || [drives_clock $inst]} continue
            set twin [slvt_twin $inst]
            if {$twin ne ""} { dict set changed $name [list $inst [[$inst getMaster] getName] $twin] }
        }
    }
    if {![dict size $changed]} break
    foreach {name entry} $changed {
        lassign $entry inst - twin
        replace_cell [get_cells $name] $twin
        incr swaps
    }
    # Hold: a swapped cell on a path under the hold margin goes back
    set back {}
    foreach path_end [hold_failures $hold_margin] {
        foreach inst [path_instances $path_end] {
            set name [$inst getName]
            if {[dict exists $changed $name]} { dict set back $name [lindex [dict get $changed $name] 1] }
        }
    }
    foreach {name master} $back {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        dict set kept $name 1
        incr swaps -1
        incr reverted
    }
    utl::info FLW 120 "threshold swap round $round: [dict size $changed] cells to SLVT, [dict size $back] back to LVT"
}
set after_hold [llength [hold_failures $hold_margin]]
utl::info FLW 121 "threshold swap: $swaps cells to SLVT, $reverted kept LVT for hold; hold endpoints under the margin $before_hold before, $after_hold after"

# The slower twin of a data cell: LVT for SLVT, RVT for LVT where the RVT
# cell's view is read, or ""
proc slower_twin {inst} {
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
        set cells [get_lib_cells -quiet */$twin]
        if {[llength $cells]} { return [lindex $cells 0] }
    }
    return ""
}

# Worst setup slack through a cell's outputs (ps)
proc setup_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Hold: on each path under the hold margin, the cell with the most setup
# slack above the guard takes its slower twin, one a path each round; a
# swap that takes a setup path under the setup margin, or a net over its
# slew or capacitance limit, goes back
set hold_fix_margin $eco(vt_hold_fix_margin)
set guard $eco(vt_hold_setup_guard)
set slowed {}
set before_fix [llength [hold_failures $hold_fix_margin]]
for {set round 1} {$round <= 10} {incr round} {
    set changed {}
    # Each path's cells first: a slack query runs a search of its own, which
    # frees the path ends that find_timing_paths returned
    set paths {}
    foreach path_end [hold_failures $hold_fix_margin] { lappend paths [path_instances $path_end] }
    foreach path $paths {
        set best ""
        set best_slack $guard
        foreach inst $path {
            set name [$inst getName]
            if {[dict exists $kept $name] || [dict exists $slowed $name] || [dict exists $changed $name]} continue
            if {[slower_twin $inst] eq ""} continue
            set slack [setup_slack $inst]
            if {$slack > $best_slack} {
                set best $inst
                set best_slack $slack
            }
        }
        if {$best ne ""} {
            dict set changed [$best getName] [list $best [[$best getMaster] getName] [slower_twin $best]]
        }
    }
    if {![dict size $changed]} break
    foreach {name entry} $changed {
        lassign $entry inst - twin
        replace_cell [get_cells $name] $twin
    }
    set back {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        foreach inst [path_instances $path_end] {
            set name [$inst getName]
            if {[dict exists $changed $name]} { dict set back $name [lindex [dict get $changed $name] 1] }
        }
    }
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set name [[sta::sta_to_db_inst [$driver instance]] getName]
            if {[dict exists $changed $name]} { dict set back $name [lindex [dict get $changed $name] 1] }
        }
    }
    foreach {name master} $back {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        dict set kept $name 1
        dict unset changed $name
    }
    foreach {name entry} $changed { dict set slowed $name 1 }
    utl::info FLW 122 "hold swap round $round: [dict size $changed] cells to a slower twin, [llength [dict keys $back]] taken back"
}
set after_fix [llength [hold_failures $hold_fix_margin]]
utl::info FLW 123 "hold swap: [dict size $slowed] cells to a slower twin; hold endpoints under [format %g $hold_fix_margin] ps $before_fix before, $after_fix after"

report_stage 5_4_vt_eco

set routed [odb::dbDatabase_create]
odb::read_db $routed $base
set routed_block [[$routed getChip] getBlock]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] eq $master} continue
    [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $build/5_4_vt_eco.odb
file delete $base
