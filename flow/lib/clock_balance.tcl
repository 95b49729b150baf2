# Corrections to a built clock tree: the builder's delay chain, and early
# SRAM clocks

# Driver instance of a net, or the empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# A clock net behind a clock gate, found through the tree's buffers
proc behind_gate {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![string match BUF* $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# The port at the root of a clock net, found through the tree's buffers and
# clock gates, or the empty string
proc clock_port {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Slow-corner clock arrival at a pin, in ps
proc pin_arrival {inst pin} {
    return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

# Mean arrival at the flops behind clock gates and at the others
proc flop_arrivals {} {
    set gate_of {}
    set sums {0 0.0 0 0.0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $gate_of $net]} { dict set gate_of $net [behind_gate $net] }
        set offset [expr {[dict get $gate_of $net] ? 0 : 2}]
        lset sums $offset [expr {[lindex $sums $offset] + 1}]
        lset sums [expr {$offset + 1}] [expr {[lindex $sums [expr {$offset + 1}]] + [pin_arrival $inst CLK]}]
    }
    lassign $sums gated gated_sum free free_sum
    return [list [expr {$gated ? $gated_sum / $gated : 0.0}] [expr {$free ? $free_sum / $free : 0.0}]]
}

# The builder's sink clustering can put flops of one gated clock that lie
# far apart on one leaf: in the walker, the result gate's leaf at x 77 um
# also drove west_result_context[2] and [3] at x 24 um, and at the final
# stage that wire gave them 164 ps of clock slew and a hold miss of 77 ps. A
# flop further than `reach` um from its leaf buffer moves to the nearest
# other leaf buffer on the same parent net (the same clock, one tree
# level), if that one is nearer.
proc regroup_leaf_sinks {reach} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set out [$inst findITerm Y]
        set in [$inst findITerm A]
        if {[$out getNet] eq "NULL" || [$in getNet] eq "NULL"} continue
        # Sibling leaves: the other clock buffers on the same input net
        set siblings {}
        foreach iterm [[$in getNet] getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst || [$iterm isOutputSignal] || ![string match clkbuf_* [$other getName]]} continue
            # only leaves, which drive no other clock buffer
            set leaf 1
            set other_net [[$other findITerm Y] getNet]
            if {$other_net eq "NULL"} continue
            foreach load [$other_net getITerms] {
                if {![$load isOutputSignal] && [string match clkbuf_* [[$load getInst] getName]]} { set leaf 0; break }
            }
            if {$leaf} { lappend siblings $other }
        }
        if {![llength $siblings]} continue
        lassign [lrange [$out getAvgXY] 1 2] bx by
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {![string match SDFH* [[$load getMaster] getName]]} continue
            lassign [lrange [$iterm getAvgXY] 1 2] x y
            set own [expr {hypot($x - $bx, $y - $by)}]
            if {$own <= $reach * $units} continue
            set best ""
            foreach other $siblings {
                set leaf_out [$other findITerm Y]
                if {[$leaf_out getNet] eq "NULL"} continue
                lassign [lrange [$leaf_out getAvgXY] 1 2] ox oy
                set d [expr {hypot($x - $ox, $y - $oy)}]
                if {$d < $own && ($best eq "" || $d < [lindex $best 0])} { set best [list $d [$leaf_out getNet]] }
            }
            if {$best eq ""} continue
            $iterm disconnect
            $iterm connect [lindex $best 1]
            incr moved
        }
    }
    utl::info FLW 84 "$moved flops moved to a nearer leaf clock buffer of their clock"
    return $moved
}

# The builder can leave a leaf buffer far from the registers it drives: in
# the walker the two leaves behind the configuration gate stood 30 um west
# of their 30 registers, in the pin channel, and their wires gave the
# registers 270 ps of clock slew and 150 ps of extra arrival. A leaf buffer
# (one that drives no other clock buffer and no macro) that stands more than `reach` um
# from its loads' centroid moves to the load nearest that centroid, which
# lies on placeable rows, and the placement is legalized again.
proc center_leaf_buffers {reach} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        set points {}
        set leaf 1
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match clkbuf_* [[$iterm getInst] getName]]} { set leaf 0; break }
            # A partition's or an SRAM's clock pin keeps the buffer the tree gave it
            if {[[[$iterm getInst] getMaster] isBlock]} { set leaf 0; break }
            lappend points [lrange [$iterm getAvgXY] 1 2]
        }
        if {!$leaf || ![llength $points]} continue
        set sx 0.0
        set sy 0.0
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        set cx [expr {$sx / [llength $points]}]
        set cy [expr {$sy / [llength $points]}]
        lassign [lrange [$out getAvgXY] 1 2] bx by
        set units [$block getDbUnitsPerMicron]
        if {hypot($bx - $cx, $by - $cy) <= $reach * $units} continue
        set best ""
        foreach point $points {
            set d [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}]
            if {$best eq "" || $d < [lindex $best 0]} { set best [list $d {*}$point] }
        }
        $inst setLocation [expr {int([lindex $best 1])}] [expr {int([lindex $best 2])}]
        incr moved
    }
    puts "\[INFO FLW-0081\] $moved leaf clock buffers moved to their loads"
    if {$moved} { detailed_placement }
    return $moved
}

# The builder gives every clock gate a tree of its own, however few its
# registers: in the walker each of the 192 table entries (10 registers
# behind one gate) had three buffers below its gate, 576 of the level's
# 1,047 clock buffers, and they stood where the contexts' cells were already
# densest. A gate whose tree ends at no more than `max_sinks` flops drives
# them itself, sized up to `master` when it has more than four, and the
# tree's buffers go. In the front, the profile words' gates stand over
# clusters of up to 58 um (half perimeter), whose 13 flops then read 80 ps of
# clock slew at the slow corner, where 30 um gave at most 54 ps: a gate
# whose cluster spans more than `max_span` um keeps one buffer, at the
# flops' centroid. The gated
# flops are then clocked earlier than the builder balanced them, which
# trim_delay_chain takes back from the free flops' delay chain.
proc collapse_gate_trees {max_sinks master {max_span {}}} {
    set block [ord::get_db_block]
    set gate_master [[ord::get_db] findMaster $master]
    set gates 0
    set single 0
    set removed 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set root [[$gate findITerm GCLK] getNet]
        if {$root eq "NULL"} continue
        # The tree below the gate: its buffers, their nets and the flops
        set buffers {}
        set nets {}
        set sinks {}
        set open [list $root]
        set plain 1
        while {[llength $open] && $plain} {
            set net [lindex $open 0]
            set open [lrange $open 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {[string match BUF* $name] && [string match clkbuf_* [$inst getName]]} {
                    lappend buffers $inst
                    set out [[$inst findITerm Y] getNet]
                    lappend nets $out
                    lappend open $out
                } elseif {[string match SDFH* $name] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
                    lappend sinks $iterm
                } else {
                    set plain 0
                }
            }
        }
        if {!$plain || ![llength $buffers] || [llength $sinks] > $max_sinks} continue
        # A gate drives a spread cluster with too much slew: the half
        # perimeter of the gate and its flops stays within max_span um
        if {$max_span ne ""} {
            lassign [$gate getLocation] x0 y0
            set xs [list $x0]
            set ys [list $y0]
            foreach iterm $sinks {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
            if {$span > $max_span} {
                # The gate's first buffer moves to the flops' centroid and
                # drives them all, and the others go
                set keep [lindex $buffers 0]
                set sx 0.0
                set sy 0.0
                foreach x [lrange $xs 1 end] y [lrange $ys 1 end] {
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                }
                set count [llength $sinks]
                $keep setLocation [expr {int($sx / $count)}] [expr {int($sy / $count)}]
                set output [lindex $nets 0]
                foreach iterm $sinks {
                    $iterm disconnect
                    $iterm connect $output
                }
                foreach inst [lrange $buffers 1 end] { odb::dbInst_destroy $inst }
                foreach net [lrange $nets 1 end] { odb::dbNet_destroy $net }
                incr single
                incr removed [expr {[llength $buffers] - 1}]
                continue
            }
        }
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $root
        }
        foreach inst $buffers { odb::dbInst_destroy $inst }
        foreach net $nets { odb::dbNet_destroy $net }
        if {[llength $sinks] > 4} { $gate swapMaster $gate_master }
        incr gates
        incr removed [llength $buffers]
    }
    utl::info FLW 83 "$gates clock gates drive their flops themselves ($master), $single through one buffer at\
        their flops' centroid, $removed tree buffers removed"
}

# The builder pads the flops outside the clock gates with a chain of delay
# buffers to match the gated branches, but it overshoots: on the front the
# free flops were clocked 67 ps after the gated ones, and every path from a
# gated to a free flop then needed hold buffers. Buffers come out of the
# chain until the two means lie within half a buffer's delay.
proc trim_delay_chain {} {
    set block [ord::get_db_block]
    while {1} {
        estimate_parasitics -placement
        lassign [flop_arrivals] gated free
        set chain {}
        foreach inst [$block getInsts] {
            if {[string match delaybuf_* [$inst getName]]} { lappend chain $inst }
        }
        utl::info FLW 70 "clock arrival: gated flops [format %.1f $gated] ps, others [format %.1f $free] ps, [llength $chain] delay buffers"
        if {![llength $chain] || $gated == 0.0} return
        set inst [lindex $chain end]
        set step [expr {[pin_arrival $inst Y] - [pin_arrival $inst A]}]
        if {$free - $gated < 0.5 * $step} return

        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads $iterm }
        }
        odb::dbInst_destroy $inst
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
    }
}

# SRAM inputs need 50 ps of hold, about five buffers each on a shared tree.
# Each SRAM clock pin is driven instead by a buffer of its own from the tree
# level that clocks it about sram_advance ps before the mean free flop, at
# the slow corner. Paths into the SRAMs give up that much setup, and paths
# out of them gain it; SRAM to SRAM paths are unchanged.
proc hang_sram_clocks {sram_clocks leaves advance buffer} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    lassign [flop_arrivals] gated free
    set target [expr {$free - $advance}]
    set master [[ord::get_db] findMaster $buffer]
    set count 0
    foreach iterm $sram_clocks {
        lassign [$iterm getAvgXY] found x y

        # Nearest free leaf, then up the tree to the target
        set best ""
        set distance 1e12
        dict for {net spot} $leaves {
            lassign $spot leaf_x leaf_y
            set reach [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$reach < $distance} { set distance $reach; set best $net }
        }
        set sram [$iterm getInst]
        set name "sram_clock_[incr count]"
        set clock_buffer [odb::dbInst_create $block $master $name]
        $clock_buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $clock_buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$clock_buffer findITerm Y] connect $net
        $iterm connect $net

        # Up the tree from the nearest leaf until the SRAM's own clock is no
        # later than the target
        set tap $best
        [$clock_buffer findITerm A] connect $tap
        while {1} {
            estimate_parasitics -placement
            set arrival [pin_arrival $sram [[$iterm getMTerm] getName]]
            if {$arrival <= $target} break
            set driver [net_driver $tap]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set tap [[$driver findITerm A] getNet]
            [$clock_buffer findITerm A] disconnect
            [$clock_buffer findITerm A] connect $tap
        }
    }
    global_connect
    estimate_parasitics -placement
    foreach iterm $sram_clocks {
        set sram [$iterm getInst]
        utl::info FLW 71 "[$sram getName]: clock at [format %.1f [pin_arrival $sram [[$iterm getMTerm] getName]]] ps, mean free flop [format %.1f $free] ps"
    }
}

# Scan chains again, once the tree is built: each chain keeps its flops but
# visits them one clock leaf at a time, leaves in the order of their first
# flop on the placed chain. Neighbours on one leaf share their clock edge,
# so a shift path needs hold delay only where the chain changes leaf,
# instead of at most of its flops.

# Next stop on a chain net, through repair's buffers: a scan flop, or a
# partition's scan input at the top, with the net it sits on
proc next_on_chain {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst $net] }
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} { return [list partition $iterm $net] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    return [list end "" NULL]
}

# The load on a net that leads, through buffers, to a target pin or port
proc load_towards {net target} {
    foreach bterm [$net getBTerms] {
        if {$bterm eq $target} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$iterm eq $target} { return $iterm }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[load_towards [[$inst findITerm Y] getNet] $target] ne ""} { return $iterm }
    }
    return ""
}

# Whether every load behind a net, through buffers, is the target
proc serves_only {net target} {
    foreach bterm [$net getBTerms] {
        if {$bterm ne $target} { return 0 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $target} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        if {![serves_only [[$inst findITerm Y] getNet] $target]} { return 0 }
    }
    return 1
}

# The pin that can move a chain's end to another net without moving any
# other load: the target itself, or the first buffer towards it whose
# whole output tree serves only the target. A buffer that also drives the
# function stays where it is: on the front, moving such a buffer put one
# header bit's logic on another register's output (sign-off's equivalence
# check failed on seven CRC registers and one SRAM data input).
proc chain_end_pin {net target} {
    set load [load_towards $net $target]
    if {$load eq "" || $load eq $target} { return $load }
    set output [[[$load getInst] findITerm Y] getNet]
    if {[serves_only $output $target]} { return $load }
    return [chain_end_pin $output $target]
}

# A chain as placed, cut into runs of the level's own flops: each run with
# the net that feeds its first flop, its flops, and the pin or port after it.
# At the top a chain leaves through a partition's scan input and comes back
# from the same partition's scan output of that index.
proc chain_runs {chain} {
    set block [ord::get_db_block]
    set runs {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set start $net
    set flops {}
    while {1} {
        lassign [next_on_chain $net] kind stop on
        if {$kind eq "flop"} {
            if {![llength $flops]} { set start $on }
            lappend flops $stop
            set net [[$stop findITerm QN] getNet]
            continue
        }
        if {$kind eq "partition"} {
            if {[llength $flops]} { lappend runs [list $start $flops $stop] }
            set flops {}
            set index [string map {scan_in scan_out} [[$stop getMTerm] getName]]
            set net [[[$stop getInst] findITerm $index] getNet]
            if {$net eq "NULL"} { utl::error FLW 75 "[[$stop getInst] getName]/$index drives nothing" }
            continue
        }
        if {[llength $flops]} { lappend runs [list $start $flops [$block findBTerm "scan_out\[$chain\]"]] }
        return $runs
    }
}

proc restitch_by_leaf {chains} {
    set block [ord::get_db_block]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set total 0
        set leaf_count 0
        foreach run [chain_runs $chain] {
            lassign $run first_net members stop
            set tail [chain_end_pin [[[lindex $members end] findITerm QN] getNet] $stop]
            if {$tail eq ""} { utl::error FLW 74 "scan chain $chain does not reach [$stop getName]" }

            set leaves {}
            foreach inst $members {
                dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
            }
            set previous $first_net
            dict for {leaf flops} $leaves {
                foreach inst $flops {
                    set si [$inst findITerm SI]
                    $si disconnect
                    $si connect $previous
                    set previous [[$inst findITerm QN] getNet]
                }
            }
            $tail disconnect
            $tail connect $previous
            incr total [llength $members]
            incr leaf_count [dict size $leaves]
        }
        utl::info FLW 72 "scan chain $chain: $total flops on $leaf_count clock leaves"
    }

    # Repair buffers left without a load
    set removed 1
    set count 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                incr count
            }
        }
    }
    utl::info FLW 73 "$count chain buffers without a load removed"
}
