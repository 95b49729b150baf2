// Walker partition: CONTEXTS contexts walk the delta-compressed automaton over
// the beats of their headers, one byte step issued a cycle. Dispatches, beats
// and configuration requests pass east through it, and beat requests, results
// and configuration responses pass west, with through traffic first.
module dfa_walker
  import dfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [WALKER_W-1:0]     walker_id,

  // Scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // West edge, eastbound inputs
  input  logic                    west_dispatch_valid,
  input  logic [WALKER_W-1:0]     west_dispatch_walker,
  input  logic [CONTEXT_W-1:0]    west_dispatch_context,
  input  logic [SLOT_W-1:0]       west_dispatch_slot,
  input  logic [STATE_W-1:0]      west_dispatch_start_state,

  input  logic                    west_beat_valid,
  input  logic [WALKER_W-1:0]     west_beat_walker,
  input  logic [CONTEXT_W-1:0]    west_beat_context,
  input  logic [BEAT_INDEX_W-1:0] west_beat_index,
  input  logic [BEAT_W-1:0]       west_beat_data,
  input  logic [BEAT_COUNT_W-1:0] west_beat_count,
  input  logic                    west_beat_last,

  input  logic                    west_config_valid,
  input  logic                    west_config_write,
  input  logic [ADDRESS_W-1:0]    west_config_address,
  input  logic [DATA_W-1:0]       west_config_wdata,

  // West edge, westbound outputs
  output logic                    west_beat_request_valid,
  output logic [WALKER_W-1:0]     west_beat_request_walker,
  output logic [CONTEXT_W-1:0]    west_beat_request_context,
  output logic [SLOT_W-1:0]       west_beat_request_slot,
  output logic [BEAT_INDEX_W-1:0] west_beat_request_index,

  output logic                    west_result_valid,
  output logic [WALKER_W-1:0]     west_result_walker,
  output logic [CONTEXT_W-1:0]    west_result_context,
  output logic [SLOT_W-1:0]       west_result_slot,
  output logic [ACCEPT_W-1:0]     west_result_accept,

  output logic                    west_config_response_valid,
  output logic [DATA_W-1:0]       west_config_response_rdata,

  // East edge, eastbound outputs
  output logic                    east_dispatch_valid,
  output logic [WALKER_W-1:0]     east_dispatch_walker,
  output logic [CONTEXT_W-1:0]    east_dispatch_context,
  output logic [SLOT_W-1:0]       east_dispatch_slot,
  output logic [STATE_W-1:0]      east_dispatch_start_state,

  output logic                    east_beat_valid,
  output logic [WALKER_W-1:0]     east_beat_walker,
  output logic [CONTEXT_W-1:0]    east_beat_context,
  output logic [BEAT_INDEX_W-1:0] east_beat_index,
  output logic [BEAT_W-1:0]       east_beat_data,
  output logic [BEAT_COUNT_W-1:0] east_beat_count,
  output logic                    east_beat_last,

  output logic                    east_config_valid,
  output logic                    east_config_write,
  output logic [ADDRESS_W-1:0]    east_config_address,
  output logic [DATA_W-1:0]       east_config_wdata,

  // East edge, westbound inputs
  input  logic                    east_beat_request_valid,
  input  logic [WALKER_W-1:0]     east_beat_request_walker,
  input  logic [CONTEXT_W-1:0]    east_beat_request_context,
  input  logic [SLOT_W-1:0]       east_beat_request_slot,
  input  logic [BEAT_INDEX_W-1:0] east_beat_request_index,

  input  logic                    east_result_valid,
  input  logic [WALKER_W-1:0]     east_result_walker,
  input  logic [CONTEXT_W-1:0]    east_result_context,
  input  logic [SLOT_W-1:0]       east_result_slot,
  input  logic [ACCEPT_W-1:0]     east_result_accept,

  input  logic                    east_config_response_valid,
  input  logic [DATA_W-1:0]       east_config_response_rdata
);

endmodule
