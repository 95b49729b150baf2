# Floorplan of the strip: die, partitions and macros, pins, taps and power grid
source flow/lib/common.tcl

foreach path [kit_lefs $flavours $design(macros)] { read_lef $path }
foreach partition $design(partitions) { read_lef [partition_view $partition lef] }
read_views
read_verilog $build/synth.v
link_design $design(top)

# Die from the strip's parts, found by their masters' sizes: the top's own
# column, the front, then the four walkers with a channel before each
set db [ord::get_db]
set row 0.27
set core_height [expr {$floorplan(core_rows) * $row}]
# The core's corner must lie on the row grid, so the margin is rounded up to
# whole rows and the north margin is the smaller
set margin [expr {ceil(($floorplan(height) - $core_height) / 2 / $row - 1e-9) * $row}]
set front_width [ord::dbu_to_microns [[$db findMaster dfa_front] getWidth]]
set walker_width [ord::dbu_to_microns [[$db findMaster dfa_walker] getWidth]]
set core_width [expr {$floorplan(column_width) + $front_width + 4 * ($floorplan(channel) + $walker_width)}]
set width [expr {$core_width + 2 * $margin}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $width $floorplan(height)] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$margin + $core_height}]]

# Tracks count from the core's corner, where the partitions' own grids start,
# rather than from the die's
set tracks [open $kit(platform)/openRoad/make_tracks.tcl]
foreach line [split [read $tracks] \n] {
    if {![regexp {^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)} \
              $line -> layer x_offset x_pitch y_offset y_pitch]} continue
    # Shifted by the margin and then taken back by whole pitches, so that the
    # tracks also cover the margin: with none there, global routing stopped
    # on the south edge's pins (GRT-0228)
    set x_offset [expr {(round(($x_offset + $margin) * 1000) % round($x_pitch * 1000)) / 1000.0}]
    set y_offset [expr {(round(($y_offset + $margin) * 1000) % round($y_pitch * 1000)) / 1000.0}]
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
close $tracks

# Partitions and cache SRAMs, placed by the level's own script
source flow/$level/floorplan.tcl

# Keep-outs: no rows within the halo of a partition or macro, and no cells in it
set halo $floorplan(macro_halo)
cut_rows -endcap_master $kit(tap) -halo_width_x $halo -halo_width_y $halo
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set reach [ord::microns_to_dbu $halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}

# Pins from the pin plan
exec python3 flow/pins.py $level --out $build/pins.tcl
source $build/pins.tcl

# Well taps and end caps
tapcell -distance $kit(tap_distance) -tapcell_master $kit(tap) -endcap_master $kit(tap)

# Power grid
source flow/lib/top_pdn.tcl

report_design_area
write_db $build/2_1_floorplan.odb
