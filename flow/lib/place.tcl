# Electrical repair, timing repair and legal placement
source flow/lib/common.tcl
read_stage 3_1_global_place
read_constraints
free_scan_enable
set_repair_rules
estimate_parasitics -placement

# The level's own edits of the placed netlist
if {[file exists flow/$level/place.tcl]} {
    source flow/$level/place.tcl
    estimate_parasitics -placement
}

# A buffer at every switching port, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement

if {$place(repair_timing)} {
    repair_timing -setup -setup_margin $place(setup_margin)
    detailed_placement
    estimate_parasitics -placement
}

optimize_mirroring
check_placement -verbose
report_stage 3_place
write_db $build/3_place.odb
write_def $build/3_place.def
