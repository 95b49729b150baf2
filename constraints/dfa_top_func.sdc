# dfa_top in functional mode, in ps and fF

# Core clock and the register port's own clock, asynchronous to it
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads of the neighbours, as the specification's limits give them
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Header interface, from the parser
set_input_delay {*}$core -max 400 [get_ports {hdr_valid hdr_data* hdr_profile* hdr_seq*}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data* hdr_profile* hdr_seq*}]
set_output_delay {*}$core -max 400 [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# Result interface, to the policy and action engine
set_input_delay {*}$core -max 550 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 550 [get_ports {res_valid res_result* res_seq* res_hit}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_result* res_seq* res_hit}]

# Register port, on reg_clk
set_input_delay {*}$register -max 1800 [get_ports {reg_req reg_write reg_address* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_address* reg_wdata*}]
set_output_delay {*}$register -max 1800 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan chains: chain 4 holds the reg_clk flops, the others clk flops
set_input_delay {*}$core -max 2500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 2500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$register -max 2500 [get_ports {scan_in[4]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$register -max 2500 [get_ports {scan_out[4]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[4]}]

# A chain's ports carry data only in shift, which the shift constraints time.
# In func no flop selects SI and scan_out is not read. The 2.5 ns budget at
# scan_in is given three core cycles, which keeps the SI of the first flops
# (the front's, on chains 0 to 3) bounded, and the paths to scan_out are false.
# The links between the partitions and from walker 3 back to the top's first
# flops stay single-cycle.
set_multicycle_path -setup 3 -from [get_ports scan_in*]
set_multicycle_path -hold 2 -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Both resets are asynchronous and enter only their two-stage synchronizers.
# The bound keeps each within one core cycle of its first stage, and the zero
# input delay only gives the bound a start; hold has no meaning for an
# asynchronous input.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Between clk and reg_clk only the handshake's request and acknowledge cross,
# through synchronizers, with the data they qualify held for the whole
# exchange. Each crossing is bounded by one core cycle, and hold between the
# asynchronous clocks has no meaning.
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
