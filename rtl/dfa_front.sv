// Front partition: takes headers into 64 slots held in two SRAMs, hashes each
// header's masked key, and serves the beats of its scan fields to the walkers.
module dfa_front
  import dfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // Header interface
  input  logic                    hdr_valid,
  output logic                    hdr_ready,
  input  logic [HEADER_W-1:0]     hdr_data,
  input  logic [PROFILE_W-1:0]    hdr_profile,
  input  logic [SEQ_W-1:0]        hdr_seq,
  input  logic                    header_enable,

  // Key message to the top
  output logic                    key_valid,
  output logic [HASH_W-1:0]       key_hash,
  output logic [SLOT_W-1:0]       key_slot,
  output logic [PROFILE_W-1:0]    key_profile,
  output logic [SEQ_W-1:0]        key_seq,
  output logic [STATE_W-1:0]      key_start_state,
  output logic                    key_enable,

  // Slot release from the top
  input  logic                    retire_valid,
  input  logic [SLOT_W-1:0]       retire_slot,

  // Dispatch from the top
  input  logic                    dispatch_valid,
  input  logic [WALKER_W-1:0]     dispatch_walker,
  input  logic [CONTEXT_W-1:0]    dispatch_context,
  input  logic [SLOT_W-1:0]       dispatch_slot,
  input  logic [STATE_W-1:0]      dispatch_start_state,

  // Configuration bus
  input  logic                    config_valid,
  input  logic                    config_write,
  input  logic [ADDRESS_W-1:0]    config_address,
  input  logic [DATA_W-1:0]       config_wdata,
  output logic                    config_response_valid,
  output logic [DATA_W-1:0]       config_response_rdata,

  // East edge, to walker 0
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

  input  logic                    east_beat_request_valid,
  input  logic [WALKER_W-1:0]     east_beat_request_walker,
  input  logic [CONTEXT_W-1:0]    east_beat_request_context,
  input  logic [SLOT_W-1:0]       east_beat_request_slot,
  input  logic [BEAT_INDEX_W-1:0] east_beat_request_index
);

endmodule
