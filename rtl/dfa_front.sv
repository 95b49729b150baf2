// Front partition: takes headers into 64 slots held in two SRAMs, hashes each
// header's masked key, and serves the beats of its scan fields to the walkers.
module dfa_front
  import dfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Scan
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLOT_W-1:0]       retire_slot,
  // verilator lint_on UNUSEDSIGNAL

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

  // Boundary reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Header input register and slots. Results retire in header order, so a
  // retire always frees the oldest slot and retire_slot is not read.
  logic                 header_valid;
  logic [HEADER_W-1:0]  header_data;
  logic [PROFILE_W-1:0] header_profile;
  logic [PROFILES-1:0]  header_profile_select;
  logic [SEQ_W-1:0]     header_seq;
  logic [SLOT_W-1:0]    header_slot;
  logic [SLOT_W:0]      slots_used;
  logic [SLOT_W-1:0]    lookup_slot;
  logic [PROFILE_W-1:0] lookup_profile;

  front_header u_header (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .hdr_valid            (hdr_valid),
    .hdr_ready            (hdr_ready),
    .hdr_data             (hdr_data),
    .hdr_profile          (hdr_profile),
    .hdr_seq              (hdr_seq),
    .header_enable        (header_enable),
    .retire_valid         (retire_valid),
    .header_valid         (header_valid),
    .header_data          (header_data),
    .header_profile       (header_profile),
    .header_profile_select(header_profile_select),
    .header_seq           (header_seq),
    .header_slot          (header_slot),
    .slots_used           (slots_used),
    .lookup_slot          (lookup_slot),
    .lookup_profile       (lookup_profile)
  );

  // Configuration and profile table
  logic                      profile_write;
  logic [PROFILES-1:0]       profile_select;
  logic [6:0]                word_select;
  logic [DATA_W-1:0]         profile_wdata;
  logic [DATA_W-1:0]         profile_rdata;
  logic [HEADER_BYTES-1:0]   profile_mask;
  logic                      profile_enable;
  logic [STATE_W-1:0]        profile_start_state;
  logic [PROFILE_W-1:0]      field_profile;
  logic [FIELD_OFFSET_W-1:0] field_offset [SCAN_FIELDS];
  logic [FIELD_LENGTH_W-1:0] field_length [SCAN_FIELDS];

  front_config u_config (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .config_valid         (config_valid),
    .config_write         (config_write),
    .config_address       (config_address),
    .config_wdata         (config_wdata),
    .config_response_valid(config_response_valid),
    .config_response_rdata(config_response_rdata),
    .write_valid          (profile_write),
    .profile_select       (profile_select),
    .word_select          (word_select),
    .write_data           (profile_wdata),
    .profile_read_data    (profile_rdata),
    .slots_used           (slots_used)
  );

  front_profiles u_profiles (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .write_valid       (profile_write),
    .profile_select    (profile_select),
    .word_select       (word_select),
    .write_data        (profile_wdata),
    .read_data         (profile_rdata),
    .key_profile_select(header_profile_select),
    .key_mask          (profile_mask),
    .key_enable        (profile_enable),
    .key_start_state   (profile_start_state),
    .field_profile     (field_profile),
    .field_offset      (field_offset),
    .field_length      (field_length)
  );

  // Key hash and key message
  front_crc u_crc (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .header_valid       (header_valid),
    .header_data        (header_data),
    .header_profile     (header_profile),
    .header_seq         (header_seq),
    .header_slot        (header_slot),
    .profile_mask       (profile_mask),
    .profile_enable     (profile_enable),
    .profile_start_state(profile_start_state),
    .key_valid          (key_valid),
    .key_hash           (key_hash),
    .key_slot           (key_slot),
    .key_profile        (key_profile),
    .key_seq            (key_seq),
    .key_start_state    (key_start_state),
    .key_enable         (key_enable)
  );

  // Dispatch boundary register and forward to walker 0
  logic                 dispatch_q_valid;
  logic [WALKER_W-1:0]  dispatch_q_walker;
  logic [CONTEXT_W-1:0] dispatch_q_context;
  logic [SLOT_W-1:0]    dispatch_q_slot;
  logic [STATE_W-1:0]   dispatch_q_start_state;
  logic                 dispatch_clk;
  logic                 east_dispatch_clk;

  clock_gate u_dispatch_gate (
    .clk        (clk),
    .enable     (dispatch_valid),
    .test_enable(scan_en),
    .gated_clk  (dispatch_clk)
  );

  clock_gate u_east_dispatch_gate (
    .clk        (clk),
    .enable     (dispatch_q_valid),
    .test_enable(scan_en),
    .gated_clk  (east_dispatch_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_q_valid <= 1'b0;
      east_dispatch_valid <= 1'b0;
    end else begin
      dispatch_q_valid <= dispatch_valid;
      east_dispatch_valid <= dispatch_q_valid;
    end
  end

  always_ff @(posedge dispatch_clk) begin
    dispatch_q_walker <= dispatch_walker;
    dispatch_q_context <= dispatch_context;
    dispatch_q_slot <= dispatch_slot;
    dispatch_q_start_state <= dispatch_start_state;
  end

  always_ff @(posedge east_dispatch_clk) begin
    east_dispatch_walker <= dispatch_q_walker;
    east_dispatch_context <= dispatch_q_context;
    east_dispatch_slot <= dispatch_q_slot;
    east_dispatch_start_state <= dispatch_q_start_state;
  end

  // Beat request boundary register
  logic                    request_q_valid;
  logic [WALKER_W-1:0]     request_q_walker;
  logic [CONTEXT_W-1:0]    request_q_context;
  logic [SLOT_W-1:0]       request_q_slot;
  logic [BEAT_INDEX_W-1:0] request_q_index;
  logic                    request_clk;

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (east_beat_request_valid),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q_valid <= 1'b0;
    end else begin
      request_q_valid <= east_beat_request_valid;
    end
  end

  always_ff @(posedge request_clk) begin
    request_q_walker <= east_beat_request_walker;
    request_q_context <= east_beat_request_context;
    request_q_slot <= east_beat_request_slot;
    request_q_index <= east_beat_request_index;
  end

  // Beat job queues. A context has at most one dispatch and two beats
  // outstanding at the front, so TOTAL_CONTEXTS and BEAT_QUEUE_DEPTH
  // entries hold every job that can be waiting.
  localparam int DISPATCH_JOB_W = WALKER_W + CONTEXT_W + SLOT_W;
  localparam int REQUEST_JOB_W = DISPATCH_JOB_W + BEAT_INDEX_W;

  logic                    dispatch_ready;
  logic                    dispatch_pop;
  logic [WALKER_W-1:0]     dispatch_head_walker;
  logic [CONTEXT_W-1:0]    dispatch_head_context;
  logic [SLOT_W-1:0]       dispatch_head_slot;
  logic                    request_ready;
  logic                    request_pop;
  logic [WALKER_W-1:0]     request_head_walker;
  logic [CONTEXT_W-1:0]    request_head_context;
  logic [SLOT_W-1:0]       request_head_slot;
  logic [BEAT_INDEX_W-1:0] request_head_index;

  front_beat_queue #(
    .DEPTH(TOTAL_CONTEXTS),
    .WIDTH(DISPATCH_JOB_W)
  ) u_dispatch_queue (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .push     (dispatch_q_valid),
    .push_data({dispatch_q_walker, dispatch_q_context, dispatch_q_slot}),
    .pop      (dispatch_pop),
    .not_empty(dispatch_ready),
    .head     ({dispatch_head_walker, dispatch_head_context, dispatch_head_slot})
  );

  front_beat_queue #(
    .DEPTH(BEAT_QUEUE_DEPTH),
    .WIDTH(REQUEST_JOB_W)
  ) u_request_queue (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .push     (request_q_valid),
    .push_data({request_q_walker, request_q_context, request_q_slot, request_q_index}),
    .pop      (request_pop),
    .not_empty(request_ready),
    .head     ({request_head_walker, request_head_context, request_head_slot, request_head_index})
  );

  // Header SRAMs, bytes 0 to 31 and 32 to 63; a header write goes first
  logic                    read_enable;
  logic [SLOT_W-1:0]       read_slot;
  logic [HEADER_W-1:0]     read_data;
  logic                    sram_enable;
  logic [SLOT_W-1:0]       sram_address;

  assign sram_enable = header_valid | read_enable;
  assign sram_address = header_valid ? header_slot : read_slot;

  sram_64x256 u_header_low (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (header_valid),
    .address   (sram_address),
    .write_data(header_data[HEADER_W/2-1:0]),
    .read_data (read_data[HEADER_W/2-1:0])
  );

  sram_64x256 u_header_high (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (header_valid),
    .address   (sram_address),
    .write_data(header_data[HEADER_W-1:HEADER_W/2]),
    .read_data (read_data[HEADER_W-1:HEADER_W/2])
  );

  // Beat server
  front_beat_server u_beat_server (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .dispatch_ready   (dispatch_ready),
    .dispatch_walker  (dispatch_head_walker),
    .dispatch_context (dispatch_head_context),
    .dispatch_slot    (dispatch_head_slot),
    .dispatch_pop     (dispatch_pop),
    .request_ready    (request_ready),
    .request_walker   (request_head_walker),
    .request_context  (request_head_context),
    .request_slot     (request_head_slot),
    .request_index    (request_head_index),
    .request_pop      (request_pop),
    .sram_busy        (header_valid),
    .read_enable      (read_enable),
    .read_slot        (read_slot),
    .read_data        (read_data),
    .lookup_slot      (lookup_slot),
    .lookup_profile   (lookup_profile),
    .field_profile    (field_profile),
    .field_offset     (field_offset),
    .field_length     (field_length),
    .east_beat_valid  (east_beat_valid),
    .east_beat_walker (east_beat_walker),
    .east_beat_context(east_beat_context),
    .east_beat_index  (east_beat_index),
    .east_beat_data   (east_beat_data),
    .east_beat_count  (east_beat_count),
    .east_beat_last   (east_beat_last)
  );

endmodule
