// Tree pseudo-LRU of the 256 cache sets, 3 bits a set. Bit 0 points to the
// pair that holds the victim (1 for ways 2 and 3), bits 1 and 2 to the way
// within pair 0 and pair 1. A touch points every bit on its path away from
// the touched way, and a sweep write clears the set.
module top_plru
  import dfa_pkg::*;
(
  input  logic       clk,
  input  logic       scan_en,

  // Touch, applied at the next edge
  input  logic       touch_valid,
  input  logic       touch_clear,
  input  logic [7:0] touch_set,
  input  logic [1:0] touch_way,

  // Victim of the set being filled
  input  logic [7:0] fill_set,
  output logic [1:0] victim
);

  logic [2:0] bits [CACHE_SETS];
  logic keep_low;
  logic keep_high;
  logic set_low;
  logic set_high;

  // Bits that a touch keeps or sets, shared by every set
  assign keep_low = !touch_clear && touch_way[1];
  assign keep_high = !touch_clear && !touch_way[1];
  assign set_low = !touch_clear && !touch_way[1] && !touch_way[0];
  assign set_high = !touch_clear && touch_way[1] && !touch_way[0];

  for (genvar set = 0; set < CACHE_SETS; set++) begin : g_set
    logic set_clk;

    clock_gate u_set_gate (
      .clk        (clk),
      .enable     (touch_valid && touch_set == 8'(set)),
      .test_enable(scan_en),
      .gated_clk  (set_clk)
    );

    logic [2:0] state;

    always_ff @(posedge set_clk) begin
      state <= touched(state[2:1]);
    end

    assign bits[set] = state;
  end

  // Read, one cycle ahead. The fill writer reads its set from the SRAMs only
  // after the queue head has stood for a cycle, so the set registered here is
  // the fill's set in its read cycle, and the bits registered at the end of it
  // are exact. In the merge cycle the touch that lands at its end is applied.
  logic [7:0] read_set;
  logic [2:0] read_bits;
  logic [CACHE_SETS-1:0] read_select;
  logic [2:0] stored;
  logic [2:0] current;

  always_ff @(posedge clk) begin
    read_set <= fill_set;
  end

  assign read_select = CACHE_SETS'(1) << read_set;

  always_comb begin
    stored = '0;
    for (int set = 0; set < CACHE_SETS; set++) begin
      stored = stored | (bits[set] & {3{read_select[set]}});
    end
  end

  always_ff @(posedge clk) begin
    read_bits <= (touch_valid && touch_set == read_set) ? touched(stored[2:1]) : stored;
  end

  assign current = (touch_valid && touch_set == read_set) ? touched(read_bits[2:1]) : read_bits;
  assign victim = current[0] ? {1'b1, current[2]} : {1'b0, current[1]};

  function automatic logic [2:0] touched(input logic [2:1] previous);
    touched[0] = !touch_clear && !touch_way[1];
    touched[1] = (keep_low && previous[1]) || set_low;
    touched[2] = (keep_high && previous[2]) || set_high;
  endfunction

endmodule
