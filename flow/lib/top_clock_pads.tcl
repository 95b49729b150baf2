# Pads of the top's clock drops: each partition's clock-tree path from its
# view, arrivals at clock pins, and one more pad buffer ahead of a pin, after
# which parasitics are estimated again the way the caller sets
if {![info exists ::pad_estimate]} { set ::pad_estimate -placement }

# Mean of a partition view's shortest and longest clock-tree path, in ps
proc tree_path {level} {
    set file [open [partition_view $level lib SS]]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\[^\"\]*\"(\[-0-9.\]+)\""
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 77 "no ${kind}_clock_tree_path in the $level view"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc pin_time {iterm} {
    return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# One more pad buffer in front of a clock pin, beside it
proc pad_clock_pin {iterm name} {
    set block [ord::get_db_block]
    set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    lassign [$iterm getAvgXY] found x y
    set drop [$iterm getNet]
    set pad [odb::dbInst_create $block $pad_master $name]
    $pad setLocation [expr {int($x) - [ord::microns_to_dbu 3.0]}] [expr {int($y)}]
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    $iterm disconnect
    [$pad findITerm A] connect $drop
    [$pad findITerm Y] connect $net
    $iterm connect $net
    estimate_parasitics $::pad_estimate
}

# Pads ahead of a clock pin until the registers behind it, that many ps
# after the pin, come within the allowed skew of the target; at most 40,
# named from the prefix and the running count in ::pads
proc pad_to_target {iterm behind target prefix} {
    global cts
    set added 0
    while {[pin_time $iterm] + $behind < $target - $cts(partition_skew) && [incr added] <= 40} {
        pad_clock_pin $iterm $prefix[incr ::pads]
    }
    return [expr {[pin_time $iterm] + $behind}]
}

