# Global placement, timing- and routability-driven
source flow/lib/common.tcl
read_stage 2_2_scan
read_constraints
free_scan_enable
set_repair_rules

# The routability estimate must see only the level's own layers. Layer
# adjustments wait for global routing, since the placer would inflate its
# cells by them.
set_routing_layers -signal M2-$floorplan(top_layer) -clock M4-$floorplan(top_layer)

set options [list -density $place(density) -skip_io]
if {[info exists place(padding_global)]} {
    lappend options -pad_left $place(padding_global) -pad_right $place(padding_global)
}
if {$place(timing_driven)} { lappend options -timing_driven }
if {$place(routability_driven)} { lappend options -routability_driven }
if {[info exists place(routability_use_grt)] && $place(routability_use_grt)} { lappend options -routability_use_grt }
# Partial blockages for global placement only: each {x0 y0 x1 y1 density}
# in um and percent lets the placer fill that share of the area's sites,
# and they go before legalization
set partial {}
if {[info exists place(partial_blockages)]} {
    set block [ord::get_db_block]
    foreach area $place(partial_blockages) {
        lassign $area x0 y0 x1 y1 density
        set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
        $blockage setMaxDensity $density
        lappend partial $blockage
    }
}
global_placement {*}$options
foreach blockage $partial { odb::dbBlockage_destroy $blockage }

# Scan chains, now that the flops have places; the top's run on through its partitions
if {$design(kind) eq "top"} {
    source flow/lib/top_stitch.tcl
} else {
    source flow/lib/stitch.tcl
}

estimate_parasitics -placement
report_stage 3_1_global_place
write_db $build/3_1_global_place.odb
