# Port budgets of dfa_front in ps, written by flow/budgets.py from the strip's distances.
# Each link's wire delay is taken off the cycle and the rest is shared by its two ends.
# Minimum delays are 0, which leaves the whole hold margin inside the block.

# Dispatch and beats to walker 0, 10 um
set_output_delay {*}$outside -max 559 [get_ports {east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* east_beat_data* east_beat_count* east_beat_last}]
set_output_delay {*}$outside -min 0 [get_ports {east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* east_beat_data* east_beat_count* east_beat_last}]

# Beat requests from walker 0, 10 um
set_input_delay {*}$outside -max 559 [get_ports {east_beat_request_*}]
set_input_delay {*}$outside -min 0 [get_ports {east_beat_request_*}]

# Key message to the cache, 30 um
set_output_delay {*}$outside -max 561 [get_ports {key_*}]
set_output_delay {*}$outside -min 0 [get_ports {key_*}]

# Config responses to the register block, 30 um
set_output_delay {*}$outside -max 561 [get_ports {config_response_*}]
set_output_delay {*}$outside -min 0 [get_ports {config_response_*}]

# Requests of the top's column, 30 um
set_input_delay {*}$outside -max 561 [get_ports {dispatch_* retire_* config_valid config_write config_address* config_wdata* header_enable}]
set_input_delay {*}$outside -min 0 [get_ports {dispatch_* retire_* config_valid config_write config_address* config_wdata* header_enable}]

# Reset register in the channel, 5 um
set_input_delay {*}$outside -max 559 [get_ports {rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n}]

# Scan chain from the top, 30 um
set_input_delay {*}$outside -max 561 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]

# Scan chain to walker 0, 10 um
set_output_delay {*}$outside -max 559 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# Header from the parser, across the top's band
set_input_delay {*}$outside -max 437 [get_ports {hdr_valid hdr_data* hdr_profile* hdr_seq*}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_data* hdr_profile* hdr_seq*}]

# Header ready to the parser, across the top's band
set_output_delay {*}$outside -max 437 [get_ports {hdr_ready}]
set_output_delay {*}$outside -min 0 [get_ports {hdr_ready}]
