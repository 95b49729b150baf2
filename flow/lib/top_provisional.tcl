# Provisional views of a placed partition for the top: LEF, and Liberty for
# one corner a session. LEVEL names the partition, CORNER is SS or FF.
set level $::env(LEVEL)
set corner $::env(CORNER)
set out build/dfa_top/provisional
source flow/$level/setup.tcl
source flow/lib/kit.tcl
set_thread_count $::env(THREADS)
file mkdir $out

read_db build/$level/3_place.odb
source $kit(platform)/liberty_suppressions.tcl
foreach flavour {L SL} {
    foreach path [kit_liberty $corner $flavour] { read_liberty $path }
}
read_liberty [lindex [kit_liberty $corner R INVBUF] 0]
foreach macro $design(macros) { read_liberty [kit_macro_liberty $macro] }

# The partition's own SDC without its driving cells, which the model would
# otherwise count into every arc
set text [read [open constraints/${level}_func.sdc]]
set sdc $out/${level}_views.sdc
set file [open $sdc w]
puts $file [regsub -all -line {^set_driving_cell .*$} $text ""]
close $file
read_sdc $sdc
source $kit(platform)/setRC.tcl
estimate_parasitics -placement

# The model counts the source latency into its arcs
set_clock_latency -source 0 [all_clocks]

# The placed partition has no clock tree yet, so its clock nets are single
# unbuffered wires and its clock gates drive hundreds of flops each. The
# model is written with ideal clocks, so that its arcs count from an ideal
# register clock, and its clock tree path, which the writer takes from those
# unbuffered nets (about 1.3 ns), is set to 0 after, because the top, timing
# with ideal clocks, would take it off every output arc.
set view $out/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view
set file [open $view]
set text [read $file]
close $file
set text [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-\d.]+} $text {\10.0}]
set text [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("0.0"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-\d.]+} $text {\10.0}]
set file [open $view w]
puts -nonewline $file $text
close $file
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $out/$level.lef }
