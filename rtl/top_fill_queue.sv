// Fill queue: key and result of each finished walk, copied in when the result
// arrives, in arrival order. A fill that finds the queue full is dropped and
// counted. A flush marks every queued fill, and the writer drops it.
module top_fill_queue
  import dfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // New fill
  input  logic                    push,
  input  logic [7:0]              push_set,
  input  logic [CACHE_TAG_W-1:0]  push_tag,
  input  logic [PROFILE_W-1:0]    push_profile,
  input  logic [ACCEPT_W-1:0]     push_result,
  output logic                    drop,

  // Flush marks
  input  logic                    flush_request,

  // Head, to the fill writer
  output logic                    head_valid,
  output logic                    head_ok,
  output logic [7:0]              head_set,
  output logic [CACHE_TAG_W-1:0]  head_tag,
  output logic [PROFILE_W-1:0]    head_profile,
  output logic [ACCEPT_W-1:0]     head_result,
  input  logic                    pop
);

  localparam int DEPTH = 8;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [7:0] set_q [DEPTH];
  logic [CACHE_TAG_W-1:0] tag_q [DEPTH];
  logic [PROFILE_W-1:0] profile_q [DEPTH];
  logic [ACCEPT_W-1:0] result_q [DEPTH];
  logic [DEPTH-1:0] ok_q;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] count;
  logic full;
  logic accept;

  assign full = count[POINTER_W];
  assign accept = push && !full;
  assign drop = push && full;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic written;

    assign written = accept && write_pointer == POINTER_W'(entry);

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (written),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [7:0] set;
    logic [CACHE_TAG_W-1:0] tag;
    logic [PROFILE_W-1:0] profile;
    logic [ACCEPT_W-1:0] result;

    always_ff @(posedge entry_clk) begin
      set <= push_set;
      tag <= push_tag;
      profile <= push_profile;
      result <= push_result;
    end

    assign set_q[entry] = set;
    assign tag_q[entry] = tag;
    assign profile_q[entry] = profile;
    assign result_q[entry] = result;

    // A fill pushed in the flush cycle is held back by the reorder buffer
    always_ff @(posedge clk) begin
      if (flush_request) begin
        ok_q[entry] <= 1'b0;
      end else if (written) begin
        ok_q[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (accept && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !accept) begin
        count <= count - 1'b1;
      end
    end
  end

  // Head, an AND-OR over the entries
  logic [DEPTH-1:0] head_select;

  assign head_select = DEPTH'(1) << read_pointer;
  assign head_valid = count != '0;

  always_comb begin
    head_ok = 1'b0;
    head_set = '0;
    head_tag = '0;
    head_profile = '0;
    head_result = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_ok = head_ok | (ok_q[entry] & head_select[entry]);
      head_set = head_set | (set_q[entry] & {8{head_select[entry]}});
      head_tag = head_tag | (tag_q[entry] & {CACHE_TAG_W{head_select[entry]}});
      head_profile = head_profile | (profile_q[entry] & {PROFILE_W{head_select[entry]}});
      head_result = head_result | (result_q[entry] & {ACCEPT_W{head_select[entry]}});
    end
  end

endmodule
