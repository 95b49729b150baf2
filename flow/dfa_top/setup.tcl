# Top-level settings, by stage; its floorplan comes later

# Design
set design(top) dfa_top
set design(kind) top
set design(macros) {fakeram_256x128}

# Synthesis: the partitions are hardened apart and stay black boxes here
set synth(sources) {rtl/dfa_pkg.sv rtl/sram_*.sv rtl/clock_gate.sv rtl/sync_cell.sv rtl/dfa_top.sv rtl/top_*.sv rtl/dfa_front.sv rtl/dfa_walker.sv}
set synth(blackboxes) {dfa_front dfa_walker}
set synth(abc_script) speed
set synth(extract_adders) 0
