# Netlist and estimated parasitics of a level's placed database, for flat
# timing before the levels are routed
source flow/lib/common.tcl
set stage $::env(FLAT_EXPORT_STAGE)
set folder $::env(FLAT_EXPORT_DIR)
file mkdir $folder
read_stage $stage
set_repair_rules

write_verilog $folder/$level.v
estimate_parasitics -placement -spef_file $folder/$level.spef
