// One walk context: its local table of next states, a buffer of two beats,
// the class word of its current byte and the control of one walk. The table
// is read through the class word in one AND-OR level. It is written from the
// step or the start record bus, whichever names this context, through its own
// delta decode and one clock gate an entry, and the best accept ID is kept
// here too. The context keeps at most two beats requested or in flight and
// returns its result only when none is left.
module walker_context
  import dfa_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // Dispatch and beats
  input  logic                              dispatch_valid,
  input  logic [SLOT_W-1:0]                 dispatch_slot,
  input  logic [STATE_W-1:0]                dispatch_start_state,

  input  logic                              beat_valid,
  input  logic [BEAT_INDEX_W-1:0]           beat_index,
  input  logic [BEAT_W-1:0]                 beat_data,
  input  logic [BEAT_COUNT_W-1:0]           beat_count,
  input  logic                              beat_last,

  // Start record fetch
  output logic                              start_request,
  output logic [STATE_W-1:0]                start_state,
  input  logic                              start_taken,

  // Class word of the current byte
  output logic                              class_waiting,
  output logic [7:0]                        class_byte,
  output logic                              class_follow,
  output logic                              class_early,
  output logic [7:0]                        follow_byte,
  output logic                              class_arrival,
  input  logic                              class_granted,
  input  logic                              class_load,
  input  logic [CLASSES-1:0]                class_data,

  // Byte steps
  output logic                              eligible,
  output logic                              chained,
  output logic [STATE_W-1:0]                next_state,
  input  logic                              issue,
  input  logic                              step_issued,
  input  logic                              step_committed,
  input  logic                              step_cancelled,

  // Table writes from the step and start record buses
  input  logic                              step_write,
  input  logic [DELTAS*(CLASS_W+STATE_W)-1:0] step_deltas,
  input  logic [DELTAS-1:0]                 step_effective,
  input  logic [ACCEPT_W-1:0]               step_accept,
  input  logic                              step_done,
  input  logic                              start_write,
  input  logic [DELTAS*(CLASS_W+STATE_W)-1:0] start_deltas,
  input  logic [DELTAS-1:0]                 start_effective,
  input  logic [ACCEPT_W-1:0]               start_accept,
  input  logic                              start_first,
  input  logic                              start_done,
  input  logic                              bound_error,

  // Best accept ID
  output logic [ACCEPT_W-1:0]               best,

  // Beat request and result
  output logic                              request_valid,
  output logic [BEAT_INDEX_W-1:0]           request_index,
  input  logic                              request_taken,

  output logic                              result_valid,
  output logic                              result_error,
  output logic [SLOT_W-1:0]                 slot,
  input  logic                              result_taken,

  output logic                              busy
);

  // Walk control
  logic                    active;
  logic                    start_busy;
  logic                    stepping;
  logic                    error;
  logic                    scan_done;
  logic                    class_valid;
  logic                    class_pending;
  logic                    requested;
  logic [1:0]              expected;

  // Beat buffer and byte position
  logic [1:0]                   full;
  logic [1:0][BEAT_W-1:0]       data;
  logic [1:0][BEAT_COUNT_W-1:0] count;
  logic [1:0]                   last;
  logic                         position_slot;
  logic [2:0]                   position_byte;
  logic [BEAT_INDEX_W-1:0]      head_index;

  // Local table and class word
  logic [CLASSES-1:0][STATE_W-1:0] table_entry;
  logic [CLASSES-1:0]              class_word;

  // Current byte
  logic                    head_full;
  logic [BEAT_COUNT_W-1:0] head_count;
  logic                    head_last;
  logic                    byte_is_final;
  logic                    head_empty;
  logic                    head_free;
  logic                    beat_breach;
  logic                    request_new;
  logic                    walk_end;

  assign head_full = full[position_slot];
  assign head_count = count[position_slot];
  assign head_last = last[position_slot];
  assign byte_is_final = {1'b0, position_byte} + 4'd1 == head_count;

  // Each beat shifts down a byte at every commit from it, so the current byte
  // is always its lowest. In the cycle after a commit the position register
  // has not moved yet, and the class map reads the byte after it (the
  // follow). Whether that byte is there is registered a cycle early.
  logic       after_slot;
  logic [2:0] after_byte;
  logic       next_ready;

  assign after_slot = position_slot ^ byte_is_final;
  assign after_byte = byte_is_final ? 3'd0 : position_byte + 3'd1;
  assign class_byte = data[position_slot][7:0];
  assign follow_byte = byte_is_final ? data[~position_slot][7:0] : data[position_slot][15:8];

  always_ff @(posedge clk) begin
    next_ready <= full[after_slot] && {1'b0, after_byte} < count[after_slot];
  end

  // An empty beat is released without a step, but only once the next beat
  // has been asked for, so that the request is never lost with the head.
  assign head_empty = active && head_full && head_count == '0 && (requested || head_last);
  assign head_free = (step_committed && byte_is_final) || head_empty;

  assign beat_breach = beat_valid && beat_index == 3'd7 && !beat_last;
  assign request_new = active && !error && head_full && !head_last && !requested
                    && head_index != 3'd7;

  // The result is raised at the edge that writes the last record, because
  // the best accept ID is written at that edge too.
  assign walk_end = active && !result_valid && (scan_done || error) && (!stepping || step_done)
                 && !start_busy && !class_pending && expected == 2'd0;

  assign eligible = active && !error && !start_busy && (!stepping || step_cancelled)
                 && class_valid && !result_valid;
  assign class_waiting = active && !error && !class_valid && !class_pending && head_full
                      && {1'b0, position_byte} < head_count;
  assign class_follow = step_committed && next_ready && active && !error && !class_pending;

  // The byte after the current one can also be read in the cycle after the
  // issue, a cycle before it is needed. Should that step be cancelled, the
  // word is dropped and the current one kept.
  logic class_take;

  assign class_early = step_issued && next_ready && active && !error && !class_pending;
  assign class_take = class_load && !step_cancelled;

  // A beat that lands as the head of a context without a class word is read
  // from the link register in its arrival cycle. Beat 0 may arrive together
  // with its dispatch, before the walk state has been set up.
  assign class_arrival = beat_valid && beat_count != '0
                      && (dispatch_valid || (active && !error && !class_valid && !class_pending
                                             && beat_index[0] == position_slot && !head_full));
  assign busy = active;
  assign result_error = error;

  // Walk state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      start_request <= 1'b0;
      start_busy <= 1'b0;
      stepping <= 1'b0;
      chained <= 1'b0;
      error <= 1'b0;
      scan_done <= 1'b0;
      class_valid <= 1'b0;
      class_pending <= 1'b0;
      result_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      if (dispatch_valid) begin
        active <= 1'b1;
        start_request <= 1'b1;
        start_busy <= 1'b1;
        error <= 1'b0;
        scan_done <= 1'b0;
      end else begin
        if (result_taken)
          active <= 1'b0;
        if (start_taken)
          start_request <= 1'b0;
        if (start_done)
          start_busy <= 1'b0;
        if (bound_error || beat_breach)
          error <= 1'b1;
        if (head_free && head_last)
          scan_done <= 1'b1;
      end

      // A context whose last byte step read continuation records issues first
      // next time, because its loop has used its spare cycles already.
      if (step_write && !step_done)
        chained <= 1'b1;
      else if (step_committed || dispatch_valid)
        chained <= 1'b0;

      if (issue)
        stepping <= 1'b1;
      else if (step_cancelled || step_done)
        stepping <= 1'b0;

      if (class_take)
        class_valid <= 1'b1;
      else if (step_committed || dispatch_valid)
        class_valid <= 1'b0;

      if (class_granted)
        class_pending <= 1'b1;
      else if (class_load)
        class_pending <= 1'b0;

      if (walk_end)
        result_valid <= 1'b1;
      else if (result_taken)
        result_valid <= 1'b0;

      if (request_new)
        request_valid <= 1'b1;
      else if (request_taken)
        request_valid <= 1'b0;
    end
  end

  // Beat accounting
  logic [1:0] expected_base;
  logic       beat_one_pushed;

  assign expected_base = dispatch_valid ? 2'd1 : expected;
  assign beat_one_pushed = beat_valid && beat_index == 3'd0 && !beat_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expected <= 2'd0;
      full <= 2'b00;
    end else begin
      expected <= expected_base + 2'(request_new) + 2'(beat_one_pushed) - 2'(beat_valid);
      for (int s = 0; s < 2; s++) begin
        if (beat_valid && beat_index[0] == s[0])
          full[s] <= 1'b1;
        else if (dispatch_valid || (head_free && position_slot == s[0]))
          full[s] <= 1'b0;
      end
    end
  end

  // Byte position, head beat and requests
  always_ff @(posedge clk) begin
    if (dispatch_valid) begin
      position_slot <= 1'b0;
      position_byte <= 3'd0;
      head_index <= '0;
      requested <= 1'b1;
    end else begin
      if (head_free) begin
        position_slot <= ~position_slot;
        position_byte <= 3'd0;
        head_index <= head_index + 1'b1;
      end else if (step_committed) begin
        position_byte <= position_byte + 1'b1;
      end

      if (request_new)
        requested <= 1'b1;
      else if (head_free)
        requested <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_new)
      request_index <= head_index + 1'b1;
  end

  // Slot and start state
  logic dispatch_clk;

  clock_gate u_dispatch_gate (
    .clk        (clk),
    .enable     (dispatch_valid),
    .test_enable(scan_en),
    .gated_clk  (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    slot <= dispatch_slot;
    start_state <= dispatch_start_state;
  end

  // Beat buffer
  for (genvar s = 0; s < 2; s++) begin : g_beat
    logic                    arrive;
    logic                    shift;
    logic                    data_clk;
    logic                    header_clk;
    logic [BEAT_W-1:0]       slot_data;
    logic [BEAT_COUNT_W-1:0] slot_count;
    logic                    slot_last;

    assign arrive = beat_valid && beat_index[0] == s[0];
    assign shift = step_committed && position_slot == s[0];

    clock_gate u_data_gate (
      .clk        (clk),
      .enable     (arrive || shift),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      slot_data <= arrive ? beat_data : {8'h00, slot_data[BEAT_W-1:8]};
    end

    clock_gate u_header_gate (
      .clk        (clk),
      .enable     (arrive),
      .test_enable(scan_en),
      .gated_clk  (header_clk)
    );

    always_ff @(posedge header_clk) begin
      slot_count <= beat_count;
      slot_last <= beat_last;
    end

    assign data[s] = slot_data;
    assign count[s] = slot_count;
    assign last[s] = slot_last;
  end

  // Class word
  logic class_clk;

  clock_gate u_class_gate (
    .clk        (clk),
    .enable     (class_take),
    .test_enable(scan_en),
    .gated_clk  (class_clk)
  );

  always_ff @(posedge class_clk) begin
    class_word <= class_data;
  end

  // Record of this context's write. Both buses can carry a record in one
  // cycle, but never both for one context, because its start chain ends
  // before its first byte step can issue.
  logic                                record_write;
  logic [DELTAS*(CLASS_W+STATE_W)-1:0] record_deltas;
  logic [DELTAS-1:0]                   record_effective;
  logic [ACCEPT_W-1:0]                 record_accept;
  logic                                record_fill;
  logic [CLASSES-1:0]                  entry_write;
  logic [CLASSES-1:0][STATE_W-1:0]     entry_value;

  assign record_write = step_write || start_write;
  assign record_deltas = start_write ? start_deltas : step_deltas;
  assign record_effective = start_write ? start_effective : step_effective;
  assign record_accept = start_write ? start_accept : step_accept;
  assign record_fill = start_write && start_first;

  // One record a context a cycle, checked from the first reset on
`ifndef SYNTHESIS
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (!reset_n) reset_seen <= 1'b1;
  assert property (@(posedge clk) !reset_seen || !reset_n || !(step_write && start_write));
`endif

  // Delta decode, with the first start record filling every other entry
  walker_delta_decode u_decode (
    .deltas     (record_deltas),
    .effective  (record_effective),
    .fill       (record_fill),
    .fill_state (start_state),
    .entry_write(entry_write),
    .entry_value(entry_value)
  );

  // Local table
  for (genvar i = 0; i < CLASSES; i++) begin : g_entry
    logic               entry_clk;
    logic [STATE_W-1:0] entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (record_write && entry_write[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_value[i];
    end

    assign table_entry[i] = entry;
  end

  // Table read through the class word
  always_comb begin
    next_state = '0;
    for (int i = 0; i < CLASSES; i++)
      next_state = next_state | ({STATE_W{class_word[i]}} & table_entry[i]);
  end

  // Best accept ID, reset by the first start record
  logic best_write;
  logic best_clk;

  assign best_write = record_write && (record_fill || record_accept > best);

  clock_gate u_best_gate (
    .clk        (clk),
    .enable     (best_write),
    .test_enable(scan_en),
    .gated_clk  (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best <= record_accept;
  end

endmodule
