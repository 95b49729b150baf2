# Port budgets of dfa_front in ps, written by flow/budgets.py from the strip's floorplan.
# A link timed at the placed top gives its partition the cycle less half the link's slack,
# one that is not takes its wire delay off the cycle and shares the rest between its ends.
# Minimum delays are 0, which leaves the whole hold margin inside the block.

# Dispatch and beats to walker 0, 11 um, timed at the placed top
set_output_delay {*}$outside -max 516 [get_ports {east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* east_beat_data* east_beat_count* east_beat_last}]
set_output_delay {*}$outside -min 0 [get_ports {east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* east_beat_data* east_beat_count* east_beat_last}]

# Beat requests from walker 0, 11 um, timed at the placed top
set_input_delay {*}$outside -max 561 [get_ports {east_beat_request_*}]
set_input_delay {*}$outside -min 0 [get_ports {east_beat_request_*}]

# Key message to the cache, 73 um, timed at the placed top
set_output_delay {*}$outside -max 563 [get_ports {key_*}]
set_output_delay {*}$outside -min 0 [get_ports {key_*}]

# Config responses to the register block, 41 um, timed at the placed top
set_output_delay {*}$outside -max 454 [get_ports {config_response_*}]
set_output_delay {*}$outside -min 0 [get_ports {config_response_*}]

# Requests of the top's column, 102 um, timed at the placed top
set_input_delay {*}$outside -max 653 [get_ports {dispatch_* retire_* config_valid config_write config_address* config_wdata* header_enable}]
set_input_delay {*}$outside -min 0 [get_ports {dispatch_* retire_* config_valid config_write config_address* config_wdata* header_enable}]

# Reset register in the channel, 3 um, timed at the placed top
set_input_delay {*}$outside -max 489 [get_ports {rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n}]

# Scan chain from the top, 106 um, timed at the placed top
set_input_delay {*}$outside -max 602 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]

# Scan chain to walker 0, 119 um, timed at the placed top
set_output_delay {*}$outside -max 490 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# Header from the parser, across the top's band, 80 um, timed at the placed top
set_input_delay {*}$outside -max 741 [get_ports {hdr_valid hdr_data* hdr_profile* hdr_seq*}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_data* hdr_profile* hdr_seq*}]

# Header ready to the parser, across the top's band, 80 um, timed at the placed top
set_output_delay {*}$outside -max 659 [get_ports {hdr_ready}]
set_output_delay {*}$outside -min 0 [get_ports {hdr_ready}]
