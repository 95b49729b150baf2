# RVT views of the logic groups and flops, which the threshold stage's hold
# swap may place; the buffer group's RVT views are read with every corner.
# Read by every stage and report that times a database after that swap.
proc rvt_liberty {tag} {
    return [kit_liberty $tag R {AO OA SIMPLE SEQ}]
}

proc read_rvt_corner_views {corners} {
    global corner_tags
    foreach corner $corners {
        foreach path [rvt_liberty [dict get $corner_tags $corner]] { read_liberty -corner $corner $path }
    }
}
