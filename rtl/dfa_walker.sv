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

  // Boundary reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // Chain link
  logic                    local_dispatch_valid;
  logic [CONTEXT_W-1:0]    local_dispatch_context;
  logic [SLOT_W-1:0]       local_dispatch_slot;
  logic [STATE_W-1:0]      local_dispatch_start_state;
  logic                    local_beat_valid;
  logic [CONTEXT_W-1:0]    local_beat_context;
  logic [BEAT_INDEX_W-1:0] local_beat_index;
  logic [BEAT_W-1:0]       local_beat_data;
  logic [BEAT_COUNT_W-1:0] local_beat_count;
  logic                    local_beat_last;
  logic                    local_config_valid;
  logic                    local_config_write;
  logic [11:0]             local_config_offset;
  logic [DATA_W-1:0]       local_config_wdata;

  logic                    own_request_valid;
  logic [CONTEXT_W-1:0]    own_request_context;
  logic [SLOT_W-1:0]       own_request_slot;
  logic [BEAT_INDEX_W-1:0] own_request_index;
  logic                    own_request_taken;
  logic                    own_result_valid;
  logic [CONTEXT_W-1:0]    own_result_context;
  logic [SLOT_W-1:0]       own_result_slot;
  logic [ACCEPT_W-1:0]     own_result_accept;
  logic                    own_result_taken;
  logic                    own_response_valid;
  logic [DATA_W-1:0]       own_response_rdata;
  logic                    own_response_taken;

  walker_link u_link (
    .clk                        (clk),
    .reset_n                    (reset_n),
    .scan_en                    (scan_en),
    .walker_id                  (walker_id),
    .west_dispatch_valid        (west_dispatch_valid),
    .west_dispatch_walker       (west_dispatch_walker),
    .west_dispatch_context      (west_dispatch_context),
    .west_dispatch_slot         (west_dispatch_slot),
    .west_dispatch_start_state  (west_dispatch_start_state),
    .west_beat_valid            (west_beat_valid),
    .west_beat_walker           (west_beat_walker),
    .west_beat_context          (west_beat_context),
    .west_beat_index            (west_beat_index),
    .west_beat_data             (west_beat_data),
    .west_beat_count            (west_beat_count),
    .west_beat_last             (west_beat_last),
    .west_config_valid          (west_config_valid),
    .west_config_write          (west_config_write),
    .west_config_address        (west_config_address),
    .west_config_wdata          (west_config_wdata),
    .west_beat_request_valid    (west_beat_request_valid),
    .west_beat_request_walker   (west_beat_request_walker),
    .west_beat_request_context  (west_beat_request_context),
    .west_beat_request_slot     (west_beat_request_slot),
    .west_beat_request_index    (west_beat_request_index),
    .west_result_valid          (west_result_valid),
    .west_result_walker         (west_result_walker),
    .west_result_context        (west_result_context),
    .west_result_slot           (west_result_slot),
    .west_result_accept         (west_result_accept),
    .west_config_response_valid (west_config_response_valid),
    .west_config_response_rdata (west_config_response_rdata),
    .east_dispatch_valid        (east_dispatch_valid),
    .east_dispatch_walker       (east_dispatch_walker),
    .east_dispatch_context      (east_dispatch_context),
    .east_dispatch_slot         (east_dispatch_slot),
    .east_dispatch_start_state  (east_dispatch_start_state),
    .east_beat_valid            (east_beat_valid),
    .east_beat_walker           (east_beat_walker),
    .east_beat_context          (east_beat_context),
    .east_beat_index            (east_beat_index),
    .east_beat_data             (east_beat_data),
    .east_beat_count            (east_beat_count),
    .east_beat_last             (east_beat_last),
    .east_config_valid          (east_config_valid),
    .east_config_write          (east_config_write),
    .east_config_address        (east_config_address),
    .east_config_wdata          (east_config_wdata),
    .east_beat_request_valid    (east_beat_request_valid),
    .east_beat_request_walker   (east_beat_request_walker),
    .east_beat_request_context  (east_beat_request_context),
    .east_beat_request_slot     (east_beat_request_slot),
    .east_beat_request_index    (east_beat_request_index),
    .east_result_valid          (east_result_valid),
    .east_result_walker         (east_result_walker),
    .east_result_context        (east_result_context),
    .east_result_slot           (east_result_slot),
    .east_result_accept         (east_result_accept),
    .east_config_response_valid (east_config_response_valid),
    .east_config_response_rdata (east_config_response_rdata),
    .local_dispatch_valid       (local_dispatch_valid),
    .local_dispatch_context     (local_dispatch_context),
    .local_dispatch_slot        (local_dispatch_slot),
    .local_dispatch_start_state (local_dispatch_start_state),
    .local_beat_valid           (local_beat_valid),
    .local_beat_context         (local_beat_context),
    .local_beat_index           (local_beat_index),
    .local_beat_data            (local_beat_data),
    .local_beat_count           (local_beat_count),
    .local_beat_last            (local_beat_last),
    .local_config_valid         (local_config_valid),
    .local_config_write         (local_config_write),
    .local_config_offset        (local_config_offset),
    .local_config_wdata         (local_config_wdata),
    .own_request_valid          (own_request_valid),
    .own_request_context        (own_request_context),
    .own_request_slot           (own_request_slot),
    .own_request_index          (own_request_index),
    .own_request_taken          (own_request_taken),
    .own_result_valid           (own_result_valid),
    .own_result_context         (own_result_context),
    .own_result_slot            (own_result_slot),
    .own_result_accept          (own_result_accept),
    .own_result_taken           (own_result_taken),
    .own_response_valid         (own_response_valid),
    .own_response_rdata         (own_response_rdata),
    .own_response_taken         (own_response_taken)
  );

  // Signals of every context
  logic [CONTEXTS-1:0]                   dispatch_here;
  logic [CONTEXTS-1:0]                   beat_here;
  logic [CONTEXTS-1:0]                   start_request;
  logic [CONTEXTS-1:0][STATE_W-1:0]      start_state;
  logic [CONTEXTS-1:0]                   start_taken;
  logic [CONTEXTS-1:0]                   class_waiting;
  logic [CONTEXTS-1:0][7:0]              class_byte;
  logic [CONTEXTS-1:0]                   class_follow;
  logic [CONTEXTS-1:0]                   class_early;
  logic [CONTEXTS-1:0][7:0]              follow_byte;
  logic [CONTEXTS-1:0]                   class_arrival;
  logic [CONTEXTS-1:0]                   class_granted;
  logic [CONTEXTS-1:0]                   class_load;
  logic [CLASSES-1:0]                    class_data;
  logic [CONTEXTS-1:0]                   eligible;
  logic [CONTEXTS-1:0]                   chained;
  logic [CONTEXTS-1:0][STATE_W-1:0]      next_state;
  logic [CONTEXTS-1:0]                   issue;
  logic [CONTEXTS-1:0]                   step_committed;
  logic [CONTEXTS-1:0]                   step_cancelled;
  logic [CONTEXTS-1:0]                   step_write;
  logic [CONTEXTS-1:0]                   start_write;
  logic [CONTEXTS-1:0][ACCEPT_W-1:0]     best;
  logic [CONTEXTS-1:0]                   request_valid;
  logic [CONTEXTS-1:0][BEAT_INDEX_W-1:0] request_index;
  logic [CONTEXTS-1:0]                   request_taken;
  logic [CONTEXTS-1:0]                   result_valid;
  logic [CONTEXTS-1:0]                   result_error;
  logic [CONTEXTS-1:0][SLOT_W-1:0]       slot;
  logic [CONTEXTS-1:0]                   result_taken;
  logic [CONTEXTS-1:0]                   busy;

  // Next-state register
  logic                                  step_valid;
  logic [CONTEXTS-1:0]                   step_context;
  logic [STATE_W-1:0]                    step_state;

  // Record buses and their write enables
  logic                                  record_valid;
  logic [CONTEXTS-1:0]                   record_context;
  logic [DELTAS*(CLASS_W+STATE_W)-1:0]   record_deltas;
  logic [DELTAS-1:0]                     record_effective;
  logic [ACCEPT_W-1:0]                   record_accept;
  logic                                  record_done;
  logic                                  record_error;

  logic                                  start_record_valid;
  logic [CONTEXTS-1:0]                   start_record_context;
  logic [DELTAS*(CLASS_W+STATE_W)-1:0]   start_record_deltas;
  logic [DELTAS-1:0]                     start_record_effective;
  logic [ACCEPT_W-1:0]                   start_record_accept;
  logic                                  start_record_first;
  logic                                  start_record_done;
  logic                                  start_record_error;

  assign step_write = record_context & {CONTEXTS{record_valid}};
  assign start_write = start_record_context & {CONTEXTS{start_record_valid}};

  // Contexts
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    assign dispatch_here[c] = local_dispatch_valid && local_dispatch_context == CONTEXT_W'(c);
    assign beat_here[c] = local_beat_valid && local_beat_context == CONTEXT_W'(c);

    walker_context u_context (
      .clk                 (clk),
      .reset_n             (reset_n),
      .scan_en             (scan_en),
      .dispatch_valid      (dispatch_here[c]),
      .dispatch_slot       (local_dispatch_slot),
      .dispatch_start_state(local_dispatch_start_state),
      .beat_valid          (beat_here[c]),
      .beat_index          (local_beat_index),
      .beat_data           (local_beat_data),
      .beat_count          (local_beat_count),
      .beat_last           (local_beat_last),
      .start_request       (start_request[c]),
      .start_state         (start_state[c]),
      .start_taken         (start_taken[c]),
      .class_waiting       (class_waiting[c]),
      .class_byte          (class_byte[c]),
      .class_follow        (class_follow[c]),
      .class_early         (class_early[c]),
      .follow_byte         (follow_byte[c]),
      .class_arrival       (class_arrival[c]),
      .class_granted       (class_granted[c]),
      .class_load          (class_load[c]),
      .class_data          (class_data),
      .eligible            (eligible[c]),
      .chained             (chained[c]),
      .next_state          (next_state[c]),
      .issue               (issue[c]),
      .step_issued         (step_valid && step_context[c]),
      .step_committed      (step_committed[c]),
      .step_cancelled      (step_cancelled[c]),
      .step_write          (step_write[c]),
      .step_deltas         (record_deltas),
      .step_effective      (record_effective),
      .step_accept         (record_accept),
      .step_done           (step_write[c] && record_done),
      .start_write         (start_write[c]),
      .start_deltas        (start_record_deltas),
      .start_effective     (start_record_effective),
      .start_accept        (start_record_accept),
      .start_first         (start_record_first),
      .start_done          (start_write[c] && start_record_done),
      .bound_error         ((step_write[c] && record_error) || (start_write[c] && start_record_error)),
      .best                (best[c]),
      .request_valid       (request_valid[c]),
      .request_index       (request_index[c]),
      .request_taken       (request_taken[c]),
      .result_valid        (result_valid[c]),
      .result_error        (result_error[c]),
      .slot                (slot[c]),
      .result_taken        (result_taken[c]),
      .busy                (busy[c])
    );
  end

  // Byte-step issue

  walker_scheduler u_scheduler (
    .clk         (clk),
    .reset_n     (reset_n),
    .dispatched  (dispatch_here),
    .eligible    (eligible),
    .chained     (chained),
    .next_state  (next_state),
    .issue       (issue),
    .step_valid  (step_valid),
    .step_context(step_context),
    .step_state  (step_state)
  );

  // State banks
  logic                config_class_start;
  logic                config_class_done;
  logic                config_class_read;
  logic                config_bank_start;
  logic                config_bank_write;
  logic [STATE_W-1:0]  config_bank_state;
  logic [RECORD_W-1:0] staging;
  logic                config_bank_done;
  logic                fetch_load;
  logic [RECORD_W-1:0] fetch_data;

  walker_banks u_banks (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .step_valid            (step_valid),
    .step_context          (step_context),
    .step_state            (step_state),
    .step_committed        (step_committed),
    .step_cancelled        (step_cancelled),
    .record_valid          (record_valid),
    .record_context        (record_context),
    .record_deltas         (record_deltas),
    .record_effective      (record_effective),
    .record_accept         (record_accept),
    .record_done           (record_done),
    .record_error          (record_error),
    .start_request         (start_request),
    .start_state           (start_state),
    .start_taken           (start_taken),
    .start_record_valid    (start_record_valid),
    .start_record_context  (start_record_context),
    .start_record_deltas   (start_record_deltas),
    .start_record_effective(start_record_effective),
    .start_record_accept   (start_record_accept),
    .start_record_first    (start_record_first),
    .start_record_done     (start_record_done),
    .start_record_error    (start_record_error),
    .config_start          (config_bank_start),
    .config_write          (config_bank_write),
    .config_state          (config_bank_state),
    .staging               (staging),
    .config_done           (config_bank_done),
    .fetch_load            (fetch_load),
    .fetch_data            (fetch_data)
  );

  // Class map
  walker_class_map u_class_map (
    .clk          (clk),
    .reset_n      (reset_n),
    .class_waiting(class_waiting),
    .class_byte   (class_byte),
    .class_follow (class_follow),
    .class_early  (class_early),
    .follow_byte  (follow_byte),
    .class_arrival(class_arrival),
    .arrival_byte (local_beat_data[7:0]),
    .class_granted(class_granted),
    .class_load   (class_load),
    .class_data   (class_data),
    .config_start (config_class_start),
    .config_write (local_config_write),
    .config_byte  (local_config_offset[7:0]),
    .config_wdata (local_config_wdata),
    .config_done  (config_class_done),
    .config_read  (config_class_read)
  );

  // Own queues
  logic walk_error;

  walker_queues u_queues (
    .clk                (clk),
    .reset_n            (reset_n),
    .request_valid      (request_valid),
    .request_index      (request_index),
    .slot               (slot),
    .request_taken      (request_taken),
    .result_valid       (result_valid),
    .result_error       (result_error),
    .best               (best),
    .result_taken       (result_taken),
    .own_request_valid  (own_request_valid),
    .own_request_context(own_request_context),
    .own_request_slot   (own_request_slot),
    .own_request_index  (own_request_index),
    .own_request_taken  (own_request_taken),
    .own_result_valid   (own_result_valid),
    .own_result_context (own_result_context),
    .own_result_slot    (own_result_slot),
    .own_result_accept  (own_result_accept),
    .own_result_taken   (own_result_taken),
    .walk_error         (walk_error)
  );

  // Registers
  walker_config u_config (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .request_valid (local_config_valid),
    .request_write (local_config_write),
    .request_offset(local_config_offset),
    .request_wdata (local_config_wdata),
    .class_start   (config_class_start),
    .class_done    (config_class_done),
    .class_read    (config_class_read),
    .class_rdata   (class_data),
    .bank_start    (config_bank_start),
    .bank_write    (config_bank_write),
    .bank_state    (config_bank_state),
    .staging       (staging),
    .bank_done     (config_bank_done),
    .fetch_load    (fetch_load),
    .fetch_data    (fetch_data),
    .walk_error    (walk_error),
    .busy          (busy),
    .response_valid(own_response_valid),
    .response_rdata(own_response_rdata),
    .response_taken(own_response_taken)
  );

endmodule
