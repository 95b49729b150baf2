# Abstract views of a partition for the top: its LEF, and its Liberty at
# one corner a session, since with several corners loaded every view gets
# the slow corner's clock-to-output
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/lib/rvt_views.tcl
# Sign-off's power and drop analysis of the top read a typical view too
dict set corner_tags typical TT
set from $::env(ABSTRACT_STAGE)
set corner $::env(ABSTRACT_CORNER)
set folder $build/abstract
file mkdir $folder
read_db $build/$from.odb
read_corner_views [list $corner]
read_rvt_corner_views [list $corner]

# The views are written from the functional SDC less its driving cells,
# because write_timing_model would count the clock port's driver into
# every arc and the top times its own drivers anyway
set views_sdc $folder/${level}_views.sdc
set in [open constraints/${level}_func.sdc]
set out [open $views_sdc w]
puts $out "# constraints/${level}_func.sdc without set_driving_cell, written by flow/lib/abstract.tcl"
foreach line [split [read $in] \n] {
    if {![string match set_driving_cell* $line]} { puts $out $line }
}
close $in
close $out
if {$from ne "3_place"} { set ::clock_tree_built 1 }
read_sdc $views_sdc
free_scan_enable
set_repair_rules

if {$from eq "3_place"} {
    estimate_parasitics -placement
} elseif {$from in {5_2_route final}} {
    set_propagated_clock [all_clocks]
    extract_corners $folder/${level}_$corner.spef [list $corner]
} else {
    # An early view for the top, from a partition's tree before routing
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

set tag [dict get $corner_tags $corner]
write_timing_model -library_name ${level}_$tag $folder/${level}_$tag.lib

# Before the tree, the writer takes the clock tree path from the unbuffered
# clock nets (1.3 ns in the front), and the top, timing with ideal clocks,
# would take it off every output arc; the arcs count from an ideal register
# clock here, so the path is set to 0
if {$from eq "3_place"} {
    set file [open $folder/${level}_$tag.lib]
    set text [read $file]
    close $file
    set text [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-\d.]+} \
        $text {\10.0}]
    set text [regsub -all {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("0.0"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-\d.]+} \
        $text {\10.0}]
    set file [open $folder/${level}_$tag.lib w]
    puts -nonewline $file $text
    close $file
}
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $folder/$level.lef }
puts "Views of $level from $from at $corner: $folder/${level}_$tag.lib"
