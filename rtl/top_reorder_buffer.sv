// Reorder buffer: one entry per header slot, a ring in step with the front's
// slots. The lookup writes each entry at edge 5, with the result of a hit or a
// disabled profile, or with the fill key of a miss. The walk result replaces
// the key after copying it into the fill queue, because the slot can be reused
// before the fill is written. Entries are read only below the tail (the count
// of entries written), so stale done bits need no reset.
module top_reorder_buffer
  import dfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Lookup result, edge 4
  input  logic                    lookup_valid,
  input  logic [SLOT_W-1:0]       lookup_slot,
  input  logic [SEQ_W-1:0]        lookup_seq,
  input  logic                    lookup_enable,
  input  logic                    lookup_hit,
  input  logic [ACCEPT_W-1:0]     lookup_result,
  input  logic [HASH_W-1:0]       lookup_hash,
  input  logic [PROFILE_W-1:0]    lookup_profile,
  input  logic [STATE_W-1:0]      lookup_start_state,
  input  logic                    lookup_fill_ok,

  // Walk results from walker 0's west edge
  input  logic                    west_result_valid,
  input  logic [WALKER_W-1:0]     west_result_walker,
  input  logic [CONTEXT_W-1:0]    west_result_context,
  input  logic [SLOT_W-1:0]       west_result_slot,
  input  logic [ACCEPT_W-1:0]     west_result_accept,

  // Context freed, to the dispatcher
  output logic                    free_valid,
  output logic [WALKER_W-1:0]     free_walker,
  output logic [CONTEXT_W-1:0]    free_context,

  // New fill, to the fill queue
  input  logic                    flush_request,
  output logic                    fill_push,
  output logic [7:0]              fill_set,
  output logic [CACHE_TAG_W-1:0]  fill_tag,
  output logic [PROFILE_W-1:0]    fill_profile,
  output logic [ACCEPT_W-1:0]     fill_result,

  // Entry at the dispatch pointer
  input  logic [SLOT_W:0]         dispatch_pointer,
  output logic                    dispatch_looked_up,
  output logic                    dispatch_done,
  output logic [STATE_W-1:0]      dispatch_start_state,

  // Entry at the head
  input  logic [SLOT_W:0]         head_pointer,
  input  logic [SLOTS-1:0]        head_select,
  output logic                    head_ready,
  output logic [ACCEPT_W-1:0]     head_result,
  output logic [SEQ_W-1:0]        head_seq,
  output logic                    head_hit
);

  localparam int KEY_W = 8 + CACHE_TAG_W + PROFILE_W;

  // Walk result, registered at the partition boundary. The slot is decoded
  // ahead of its register, since the decoder in front of the key read for
  // the fill queue made that read the top's longest path.
  logic result_valid;
  logic [SLOTS-1:0] result_select;
  logic [ACCEPT_W-1:0] result_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= west_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_walker <= west_result_walker;
    free_context <= west_result_context;
    result_select <= SLOTS'(1) << west_result_slot;
    result_accept <= west_result_accept;
  end

  assign free_valid = result_valid;

  // Entries
  logic [SEQ_W-1:0] seq_q [SLOTS];
  logic [SLOTS-1:0] hit_q;
  logic [SLOTS-1:0] done_q;
  logic [SLOTS-1:0] fill_ok_q;
  logic [STATE_W-1:0] start_state_q [SLOTS];
  logic [ACCEPT_W-1:0] low_q [SLOTS];
  logic [KEY_W-ACCEPT_W-1:0] high_q [SLOTS];
  logic [KEY_W-1:0] lookup_data;
  logic lookup_done;
  logic [SLOT_W:0] tail;

  assign lookup_done = !lookup_enable || lookup_hit;
  assign lookup_data = lookup_done ? KEY_W'(lookup_result)
                                   : {lookup_profile, lookup_hash[HASH_W-1:8], lookup_hash[7:0]};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    logic looked_up;
    logic finished;
    logic key_clk;
    logic data_clk;

    assign looked_up = lookup_valid && lookup_slot == SLOT_W'(slot);
    assign finished = result_valid && result_select[slot];

    clock_gate u_key_gate (
      .clk        (clk),
      .enable     (looked_up),
      .test_enable(scan_en),
      .gated_clk  (key_clk)
    );

    clock_gate u_data_gate (
      .clk        (clk),
      .enable     (looked_up || finished),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    logic [SEQ_W-1:0] seq;
    logic hit;
    logic [STATE_W-1:0] start_state;
    logic [KEY_W-ACCEPT_W-1:0] high;
    logic [ACCEPT_W-1:0] low;

    always_ff @(posedge key_clk) begin
      seq <= lookup_seq;
      hit <= lookup_hit;
      start_state <= lookup_start_state;
      high <= lookup_data[KEY_W-1:ACCEPT_W];
    end

    always_ff @(posedge data_clk) begin
      low <= looked_up ? lookup_data[ACCEPT_W-1:0] : result_accept;
    end

    assign seq_q[slot] = seq;
    assign hit_q[slot] = hit;
    assign start_state_q[slot] = start_state;
    assign high_q[slot] = high;
    assign low_q[slot] = low;

    // Only entries below the tail are read, so done needs no reset
    always_ff @(posedge clk) begin
      if (looked_up) begin
        done_q[slot] <= lookup_done;
      end else if (finished) begin
        done_q[slot] <= 1'b1;
      end
    end

    // A flush marks every miss in flight, including the one written now
    always_ff @(posedge clk) begin
      if (flush_request) begin
        fill_ok_q[slot] <= 1'b0;
      end else if (looked_up) begin
        fill_ok_q[slot] <= lookup_fill_ok && !lookup_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (lookup_valid) begin
      tail <= tail + 1'b1;
    end
  end

  // Read ports, each an AND-OR over the entries with a one-hot select, which
  // maps to fewer cells than a binary mux tree
  logic [SLOTS-1:0] dispatch_select;
  logic [KEY_W-1:0] result_key;
  logic result_fill_ok;
  assign dispatch_select = SLOTS'(1) << dispatch_pointer[SLOT_W-1:0];

  always_comb begin
    result_key = '0;
    result_fill_ok = 1'b0;
    dispatch_done = 1'b0;
    dispatch_start_state = '0;
    head_result = '0;
    head_seq = '0;
    head_hit = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      result_key = result_key | ({high_q[slot], low_q[slot]} & {KEY_W{result_select[slot]}});
      result_fill_ok = result_fill_ok | (fill_ok_q[slot] & result_select[slot]);
      dispatch_done = dispatch_done | (done_q[slot] & dispatch_select[slot]);
      dispatch_start_state = dispatch_start_state | (start_state_q[slot] & {STATE_W{dispatch_select[slot]}});
      head_result = head_result | (low_q[slot] & {ACCEPT_W{head_select[slot]}});
      head_seq = head_seq | (seq_q[slot] & {SEQ_W{head_select[slot]}});
      head_hit = head_hit | (hit_q[slot] & head_select[slot]);
    end
  end

  // Fill from the finished walk's key
  assign fill_push = result_valid && result_fill_ok && !flush_request;
  assign fill_set = result_key[7:0];
  assign fill_tag = result_key[8 +: CACHE_TAG_W];
  assign fill_profile = result_key[KEY_W-1 -: PROFILE_W];
  assign fill_result = result_accept;

  assign dispatch_looked_up = dispatch_pointer != tail;
  assign head_ready = head_pointer != tail && (done_q & head_select) != '0;

endmodule
