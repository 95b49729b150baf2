# Links of every partition port in the routed top: worst setup slack through
# the pin at the slow corner with the partitions' views, and the distance
# from the pin to the register or port at the other end of that path
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/lib/rvt_views.tcl
read_stage_corners final slow
read_rvt_corner_views slow
set ::clock_tree_built 1
read_constraints

# The clocks as built, so that each partition's registers stand one clock
# tree path after its clk pin and the top's at their leaves
set_propagated_clock [all_clocks]
extract_corners $build/links.spef slow

proc location {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
        return [list $x $y]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

set out [open $build/links.tsv w]
puts $out "instance\tpin\tdirection\tslack_ps\tdistance_um\tpartner"
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $design(partitions)} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins $name]
        set direction [get_property $pin direction]
        set slack [get_property $pin slack_max]
        set partner ""
        set distance 0
        set ends [find_timing_paths -through $pin -path_delay max]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            set other [expr {$direction eq "input" ? [get_property $end startpoint] : [get_property $end endpoint]}]
            set partner [get_full_name $other]
            lassign [location $pin] x y
            lassign [location $other] other_x other_y
            set distance [format %.1f [ord::dbu_to_microns [expr {abs($x - $other_x) + abs($y - $other_y)}]]]
        }
        if {$slack eq "INF" || [string is double -strict $slack] == 0} { set slack inf } else { set slack [format %.1f $slack] }
        puts $out "[$inst getName]\t[[$iterm getMTerm] getName]\t$direction\t$slack\t$distance\t$partner"
    }
}
close $out

# The slow views that these links were timed with, by content, so that the
# budgets can tell links timed on other views
set out [open $build/links.views w]
foreach partition $design(partitions) {
    set path [partition_view $partition lib SS]
    puts $out "$partition\t$path\t[lindex [exec sha256sum $path] 0]"
}
close $out
