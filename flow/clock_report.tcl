# Clock arrivals at the sinks of a level's own tree, at one corner
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/rvt_views.tcl
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
file mkdir $out

if {$stage eq "final"} {
    set basis "$stage database, extracted parasitics, propagated clocks"
} else {
    set basis "development run on the $stage database, estimated parasitics, propagated clocks"
}

# Database, views and constraints at this corner only
if {![file readable $build/$stage.odb]} { utl::error FLW 80 "clock report: missing $build/$stage.odb" }
read_db $build/$stage.odb
source $kit(platform)/liberty_suppressions.tcl
foreach path [concat [corner_liberty $corner] [rvt_liberty $corner]] { read_liberty $path }
if {$design(kind) eq "top"} {
    foreach partition $design(partitions) { read_liberty [partition_view $partition lib $corner] }
}
read_constraints
set_propagated_clock [all_clocks]

if {$stage eq "final"} {
    set spef [string map [list % $level CORNER $corner] $::env(CLOCK_SPEF)]
    if {![file readable $spef]} { utl::error FLW 81 "clock report: missing $spef" }
    read_spef $spef
} else {
    set_repair_rules
    estimate_parasitics -placement
}

# Early and late arrival at every register clock pin, grouped by clock and
# by sink: flops, SRAMs, and each partition's clock pin at the top
proc arrival {pin side} {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} { set arrival $time }
    }
    $paths finish
    return $arrival
}

# The first slack query fills the timer's paths that the arrivals come from
sta::worst_slack_cmd max
set blocks [expr {$design(kind) eq "top" ? $design(partitions) : {}}]
set sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock_pins -clock $clock] {
        set instance [$pin instance]
        set master [get_property $instance ref_name]
        if {$master in $blocks} {
            set kind [get_name $instance]
        } elseif {[string match fakeram* $master]} {
            set kind SRAMs
        } else {
            set kind flops
        }
        set early [arrival $pin min]
        set late [arrival $pin max]
        if {$early eq "" || $late eq ""} continue
        dict lappend sinks "$name $kind" [list $early $late]
    }
}

set file [open $out/clocks_${level}_$corner.tsv w]
puts $file "# $level, $corner corner: $basis"
puts $file "group\tpins\tmin_ps\tmean_ps\tmax_ps\tspread_ps"
dict for {group times} $sinks {
    set earliest [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]
    set middles [lmap time $times { expr {([lindex $time 0] + [lindex $time 1]) / 2} }]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    puts $file [join [list $group [llength $times] {*}[lmap value [list $earliest $mean $latest $spread] {
        format %.1f [expr {$value * 1e12}]
    }]] \t]
}
close $file
puts "Clock arrivals of $level at $corner: $out/clocks_${level}_$corner.tsv"
