# Fill, final views and figures of a routed partition
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/lib/rvt_views.tcl
set routed 5_2_route
if {[info exists ::env(ROUTED)]} { set routed $::env(ROUTED) }
read_stage_corners $routed
read_rvt_corner_views {slow fast}
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]

# Fill of each flavour, so that every implant has its own (DPL-0050); the
# threshold stage reads the RVT cells into the database
set fillers {}
foreach flavour [concat $flavours R] { lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

set_repair_rules
extract_corners $build/final.spef {slow fast}
report_stage 6_final
