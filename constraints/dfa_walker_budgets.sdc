# Port budgets of dfa_walker in ps, written by flow/budgets.py from the strip's floorplan.
# Links timed on build/dfa_top/final.odb, final stage stamp 7aa2b14587ea32a9,
# with the slow views dfa_front 6fb63a93fe7dcc97, dfa_walker 5d45acf0980787b6 (content stamps).
# A group timed at the routed top gives the outside its longest delay and half the smallest slack,
# one that is not takes its wire delay off the cycle and shares the rest between its ends.
# Minimum delays are 0, which leaves the whole hold margin inside the block.

# Dispatch and beats from the west, 11 um, timed at the routed top
set_input_delay {*}$outside -max 733 [get_ports {west_dispatch_* west_beat_valid west_beat_walker* west_beat_context* west_beat_index* west_beat_data* west_beat_count* west_beat_last}]
set_input_delay {*}$outside -min 0 [get_ports {west_dispatch_* west_beat_valid west_beat_walker* west_beat_context* west_beat_index* west_beat_data* west_beat_count* west_beat_last}]

# Configuration from the top, over the front, for walker 0, 189 um, timed at the routed top
set_input_delay {*}$outside -max 731 [get_ports {west_config_valid west_config_write west_config_address* west_config_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {west_config_valid west_config_write west_config_address* west_config_wdata*}]

# Beat requests to the west, 11 um, timed at the routed top
set_output_delay {*}$outside -max 661 [get_ports {west_beat_request_*}]
set_output_delay {*}$outside -min 0 [get_ports {west_beat_request_*}]

# Result valid to the west neighbour, or to the top from walker 0, 151 um, timed at the routed top
set_output_delay {*}$outside -max 759 [get_ports {west_result_valid}]
set_output_delay {*}$outside -min 0 [get_ports {west_result_valid}]

# Results and configuration responses to the top, over the front, from walker 0, 253 um, timed at the routed top
set_output_delay {*}$outside -max 619 [get_ports {west_result_accept* west_result_context* west_result_slot* west_result_walker* west_config_response_*}]
set_output_delay {*}$outside -min 0 [get_ports {west_result_accept* west_result_context* west_result_slot* west_result_walker* west_config_response_*}]

# Chain traffic to the east neighbour, 11 um, timed at the routed top
set_output_delay {*}$outside -max 568 [get_ports {east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* east_beat_data* east_beat_count* east_beat_last east_config_valid east_config_write east_config_address* east_config_wdata*}]
set_output_delay {*}$outside -min 0 [get_ports {east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* east_beat_data* east_beat_count* east_beat_last east_config_valid east_config_write east_config_address* east_config_wdata*}]

# Result valid from the east neighbour, 11 um, timed at the routed top
set_input_delay {*}$outside -max 305 [get_ports {east_result_valid}]
set_input_delay {*}$outside -min 0 [get_ports {east_result_valid}]

# Chain traffic from the east neighbour, 11 um, timed at the routed top
set_input_delay {*}$outside -max 690 [get_ports {east_beat_request_* east_result_accept* east_result_context* east_result_slot* east_result_walker* east_config_response_*}]
set_input_delay {*}$outside -min 0 [get_ports {east_beat_request_* east_result_accept* east_result_context* east_result_slot* east_result_walker* east_config_response_*}]

# Reset register in the channel, 4 um, timed at the routed top
set_input_delay {*}$outside -max 569 [get_ports {rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n}]

# Scan chain from the west neighbour, 11 um, timed at the routed top
set_input_delay {*}$outside -max 557 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]

# Scan chain to the east neighbour, 11 um, timed at the routed top
set_output_delay {*}$outside -max 657 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# walker_id ties in the channel, 5 um, floorplan wire model
set_input_delay {*}$outside -max 37 [get_ports {walker_id*}]
set_input_delay {*}$outside -min 0 [get_ports {walker_id*}]
