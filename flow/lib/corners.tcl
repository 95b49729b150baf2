# Views of the slow and fast corners, for the stages that repair hold and
# for the timing views of a partition. The SRAMs have one typical view,
# which serves both corners.
set corner_tags {slow SS fast FF}

proc corner_liberty {tag} {
    global flavours design
    set paths {}
    foreach flavour $flavours { lappend paths {*}[kit_liberty $tag $flavour] }
    lappend paths [lindex [kit_liberty $tag R INVBUF] 0]
    foreach macro $design(macros) { lappend paths [kit_macro_liberty $macro] }
    if {$design(kind) eq "top"} {
        source flow/lib/top_views.tcl
        foreach partition $design(partitions) { lappend paths [partition_view $partition lib $tag] }
    }
    return $paths
}

proc read_corner_views {corners} {
    global kit corner_tags
    source $kit(platform)/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        foreach path [corner_liberty [dict get $corner_tags $corner]] { read_liberty -corner $corner $path }
    }
}

proc read_stage_corners {name {corners {slow fast}}} {
    global build
    read_db $build/$name.odb
    read_corner_views $corners
}
