# Fill, final views and figures of a routed partition
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
set routed 5_2_route
if {[info exists ::env(ROUTED)]} { set routed $::env(ROUTED) }
read_stage_corners $routed
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]

# Fill of each flavour, so that every implant has its own (DPL-0050)
set fillers {}
foreach flavour $flavours { lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }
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
