# dfa_top in scan shift, in ps and fF

# Both clocks at the shift rate, under their own names and still asynchronous
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift: every scan flop takes SI, and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads of the neighbours, as the specification's limits give them
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port gets a quarter of the shift cycle outside the block; the
# register port and chain 4 count from reg_clk
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {scan_en rst_n reg_rst_n scan_in[4]} || [string match reg_* $name]} continue
    lappend core_inputs $port
}
set core_outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$name eq "scan_out\[4\]" || [string match reg_* $name]} continue
    lappend core_outputs $port
}
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register -max 2500 [get_ports {reg_req reg_write reg_address* reg_wdata* scan_in[4]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_address* reg_wdata* scan_in[4]}]
set_output_delay {*}$register -max 2500 [get_ports {reg_ack reg_rdata* scan_out[4]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata* scan_out[4]}]

# Both resets are asynchronous and enter only their two-stage synchronizers.
# The bound keeps each within one core cycle of its first stage, and the zero
# input delay only gives the bound a start; hold has no meaning for an
# asynchronous input.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Between clk and reg_clk only the handshake's request and acknowledge cross,
# through synchronizers, and no chain mixes the clocks. Each crossing is
# bounded by one core cycle, and hold between the asynchronous clocks has no
# meaning.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
