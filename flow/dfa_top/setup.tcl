# Top-level settings, by stage; its floorplan comes later

# Design
set design(top) dfa_top
set design(kind) top
set design(macros) {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}

# Synthesis: the partitions are hardened apart and stay black boxes here,
# but slang still reads their bodies, so every source is read
set synth(sources) {rtl/dfa_pkg.sv rtl/*.sv}
set synth(blackboxes) {dfa_front dfa_walker}
set synth(keep_registers) {*rst_n*}
set synth(abc_script) speed
set synth(extract_adders) 0
