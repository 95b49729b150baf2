# Clock pads again on the global routes. The tree stage pads each drop on
# wires estimated as M5, but the trunk runs on M6 and M7 over the
# partitions: on the fourth pass the extracted clock pins came at 350 ps
# (walker 3) to 578 ps (the front) at the slow corner, where the tree stage
# had put every partition's registers within 10 ps of one another. The pads
# ahead of each partition pin, each channel register and the top's own
# root come out, and go in again timed on these routes.
# The step runs in a stage of its own (flow/lib/clock_routes.tcl), and the
# global route stage routes and repairs the level in a new session: in the
# same session, repair after these edits stopped on EST-0104 (inconsistent
# parasitics state) in the release run.
if {!$route(clock_balance)} return
source flow/lib/top_views.tcl
source flow/lib/top_clock_pads.tcl
set ::pad_estimate -global_routing
set block [ord::get_db_block]

# Pads ahead of a pin, nearest first, and the pin back on the drop
proc remove_pads {iterm} {
    set removed 0
    while 1 {
        set net [$iterm getNet]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} break
        set upstream [[$driver findITerm A] getNet]
        $iterm disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        $iterm connect $upstream
        incr removed
    }
    return $removed
}

set partition_pins {}
set channel_sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $design(partitions)} {
        dict set partition_pins [$inst getName] [$inst findITerm clk]
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [net_driver [$clock getNet]]
    while {$driver ne "" && [string match clock_pad_* [$driver getName]]} {
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [string match clock_trunk_* [$driver getName]]} { lappend channel_sinks $clock }
}
set own_root [[$block findInst clock_own_root] findITerm A]

set removed 0
foreach iterm [concat [dict values $partition_pins] $channel_sinks [list $own_root]] {
    incr removed [remove_pads $iterm]
}
estimate_parasitics -global_routing

# The latest of the partitions' registers, the channel registers and the
# top's own free registers sets the target
set paths {}
set target [lindex [flop_arrivals] 1]
dict for {name iterm} $partition_pins {
    dict set paths $name [tree_path [[[$iterm getInst] getMaster] getName]]
    set target [expr {max($target, [pin_time $iterm] + [dict get $paths $name])}]
}
foreach iterm $channel_sinks { set target [expr {max($target, [pin_time $iterm])}] }

set pads 0
dict for {name iterm} $partition_pins {
    set registers [pad_to_target $iterm [dict get $paths $name] $target clock_pad_g]
    utl::info FLW 92 "$name: registers at [format %.1f $registers] ps on the global routes, target [format %.1f $target] ps"
}
foreach iterm $channel_sinks { pad_to_target $iterm 0 $target clock_pad_g }
set added 0
while {[lindex [flop_arrivals] 1] < $target - $cts(partition_skew) && [incr added] <= 40} {
    pad_clock_pin $own_root clock_pad_g[incr pads]
}
lassign [flop_arrivals] gated free
utl::info FLW 93 "$removed pads taken out and $pads put in; own registers at [format %.1f $free] ps (gated [format %.1f $gated] ps), target [format %.1f $target] ps"
