# Top clock structure: a trunk of LVT buffers at mid-height, one at the
# column's east edge and one in each channel, each dropping to the clk pin
# of the partition east of it, and a tree of the top's own registers below
# the first. The SRAMs' clock pins come off the net while the tree is built
# and are hung on the register tree after.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
set partition_clocks {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $design(partitions)} {
        dict set partition_clocks [[$iterm getInst] getName] $iterm
        $iterm disconnect
    } elseif {[$master isBlock]} {
        lappend sram_clocks $iterm
        $iterm disconnect
    }
}

# One trunk buffer: placed at x and y in um, driven from input, driving a new net
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
proc trunk_buffer {name x y input} {
    global block trunk_master
    set buffer [odb::dbInst_create $block $trunk_master $name]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $output
    $output setSigType CLOCK
    return $output
}

set left [ord::dbu_to_microns [$core xMin]]
set middle [expr {[ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]}]
set clock_pin_x [ord::dbu_to_microns [lindex [[$block findBTerm clk] getFirstPinLocation] 1]]
set north [expr {[ord::dbu_to_microns [$core yMax]] - 3.0}]

# Root under the clk pin, then the column's trunk buffer in the gap between
# the cache pair and the front, and the root of the top's own tree in the
# middle of the column's south part, below the cache pair
set own_sinks [$clock_net getITerms]
set trunk [trunk_buffer clock_root $clock_pin_x $north $clock_net]
foreach iterm $own_sinks { $iterm disconnect }
set column_east [expr {$left + $floorplan(column_width)}]
set trunk [trunk_buffer clock_trunk_0 [expr {$column_east - 4.0}] $middle $trunk]
[dict get $partition_clocks u_front] connect $trunk
set south [expr {[ord::dbu_to_microns [$core yMin]] + 26.0}]
set own [trunk_buffer clock_own_root [expr {$left + $floorplan(column_width) / 2}] $south $trunk]
foreach iterm $own_sinks { $iterm connect $own }

# A trunk buffer in each channel drives the walker east of it
foreach walker {u_walker0 u_walker1 u_walker2 u_walker3} index {1 2 3 4} {
    set west [ord::dbu_to_microns [[[$block findInst $walker] getBBox] xMin]]
    set trunk [trunk_buffer clock_trunk_$index [expr {$west - $floorplan(channel) / 2 - 0.5}] $middle $trunk]
    [dict get $partition_clocks $walker] connect $trunk
}

# Trees for the top's own registers behind the trunk, every gated branch and
# the register port's clock. The builder's dummy loads are left out, since it
# finds no master for them once the partitions' views are read.
set nets [list [$own getName] [[[$block findBTerm reg_clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend nets [$gated getName] }
}
clock_tree_synthesis -clk_nets [join $nets " "] -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable \
    -dont_use_dummy_load

# The trunk reaches the far walker several stages after the front, so the
# drops to the nearer partitions are padded with buffers beside their clk
# pins until every partition's pin is within a few ps of the latest
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc partition_arrival {name} {
    return [get_property [sta::find_pin "$name/clk"] arrival_max_rise]
}
set latest 0.0
dict for {name iterm} $partition_clocks {
    set latest [expr {max($latest, [partition_arrival $name])}]
}
set pads 0
dict for {name iterm} $partition_clocks {
    lassign [$iterm getAvgXY] found x y
    set added 0
    while {[partition_arrival $name] < $latest - $cts(partition_skew) && [incr added] <= 12} {
        set drop [$iterm getNet]
        set pad [odb::dbInst_create $block $pad_master "clock_pad_[incr pads]"]
        $pad setLocation [expr {int($x) - [ord::microns_to_dbu 3.0]}] [expr {int($y)}]
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block "[$pad getName]_out"]
        $net setSigType CLOCK
        $iterm disconnect
        [$pad findITerm A] connect $drop
        [$pad findITerm Y] connect $net
        $iterm connect $net
        estimate_parasitics -placement
    }
    utl::info FLW 76 "$name: clk pin at [format %.1f [partition_arrival $name]] ps, latest [format %.1f $latest] ps"
}
global_connect
