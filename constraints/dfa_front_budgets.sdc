# Port budgets of dfa_front in ps, written by flow/budgets.py from the strip's floorplan.
# Links timed on build/dfa_top/final.odb, final stage stamp 7aa2b14587ea32a9,
# with the slow views dfa_front 6fb63a93fe7dcc97, dfa_walker 5d45acf0980787b6 (content stamps).
# A group timed at the routed top gives the outside its longest delay and half the smallest slack,
# one that is not takes its wire delay off the cycle and shares the rest between its ends.
# Minimum delays are 0, which leaves the whole hold margin inside the block.

# Dispatch and beats to walker 0, 11 um, timed at the routed top
set_output_delay {*}$outside -max 542 [get_ports {east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* east_beat_data* east_beat_count* east_beat_last}]
set_output_delay {*}$outside -min 0 [get_ports {east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* east_beat_data* east_beat_count* east_beat_last}]

# Beat requests from walker 0, 11 um, timed at the routed top
set_input_delay {*}$outside -max 510 [get_ports {east_beat_request_*}]
set_input_delay {*}$outside -min 0 [get_ports {east_beat_request_*}]

# Key message to the cache, 85 um, timed at the routed top
set_output_delay {*}$outside -max 633 [get_ports {key_*}]
set_output_delay {*}$outside -min 0 [get_ports {key_*}]

# Config responses to the register block, 25 um, timed at the routed top
set_output_delay {*}$outside -max 432 [get_ports {config_response_*}]
set_output_delay {*}$outside -min 0 [get_ports {config_response_*}]

# Requests of the top's column, 93 um, timed at the routed top
set_input_delay {*}$outside -max 711 [get_ports {dispatch_* retire_* config_valid config_write config_address* config_wdata* header_enable}]
set_input_delay {*}$outside -min 0 [get_ports {dispatch_* retire_* config_valid config_write config_address* config_wdata* header_enable}]

# Reset register in the channel, 3 um, timed at the routed top
set_input_delay {*}$outside -max 574 [get_ports {rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n}]

# Scan chain from the top, 101 um, timed at the routed top
set_input_delay {*}$outside -max 582 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]

# Scan chain to walker 0, 134 um, timed at the routed top
set_output_delay {*}$outside -max 544 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# Header valid from the parser, across the top's band, 76 um, timed at the routed top
set_input_delay {*}$outside -max 694 [get_ports {hdr_valid}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid}]

# Header from the parser, across the top's band, 76 um, timed at the routed top
set_input_delay {*}$outside -max 775 [get_ports {hdr_data* hdr_profile* hdr_seq*}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_data* hdr_profile* hdr_seq*}]

# Header ready to the parser, across the top's band, 76 um, timed at the routed top
set_output_delay {*}$outside -max 618 [get_ports {hdr_ready}]
set_output_delay {*}$outside -min 0 [get_ports {hdr_ready}]
