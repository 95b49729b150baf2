# Netlist and parasitics of a level's final database for the hand-off views
source flow/lib/kit.tcl
source flow/lib/extract.tcl
set_thread_count $::env(THREADS)
read_db $::env(VIEWS_DATABASE)

if {$::env(VIEWS_NETLIST) ne ""} {
    write_verilog $::env(VIEWS_NETLIST)
}

# One extraction serves every corner, as in sign-off and the final stage
if {$::env(VIEWS_SPEF) ne ""} {
    extract_corners $::env(VIEWS_SPEF) {}
}
