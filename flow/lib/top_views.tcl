# A partition's LEF or Liberty as the top reads it: the partition's own
# abstract once it exists, else the provisional view from its placement
proc partition_view {level kind {corner SS}} {
    set name [expr {$kind eq "lef" ? "$level.lef" : "${level}_$corner.lib"}]
    foreach folder [list build/$level/abstract build/dfa_top/provisional] {
        if {[file exists $folder/$name]} { return $folder/$name }
    }
    utl::error FLW 50 "no $kind view of $level in build/$level/abstract or build/dfa_top/provisional"
}
