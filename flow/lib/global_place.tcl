# Global placement, timing- and routability-driven
source flow/lib/common.tcl
read_stage 2_2_scan
read_constraints
free_scan_enable
set_repair_rules

set options [list -density $place(density) -skip_io]
if {$place(timing_driven)} { lappend options -timing_driven }
if {$place(routability_driven)} { lappend options -routability_driven }
global_placement {*}$options

# Scan chains, now that the flops have places
source flow/lib/stitch.tcl

estimate_parasitics -placement
report_stage 3_1_global_place
write_db $build/3_1_global_place.odb
