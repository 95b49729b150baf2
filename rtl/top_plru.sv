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
      state[0] <= !touch_clear && !touch_way[1];
      state[1] <= (keep_low && state[1]) || set_low;
      state[2] <= (keep_high && state[2]) || set_high;
    end

    assign bits[set] = state;
  end

  // Read with the touch that has not landed yet
  logic [2:0] current;

  always_comb begin
    current = bits[fill_set];
    if (touch_valid && touch_set == fill_set) begin
      current[0] = !touch_clear && !touch_way[1];
      current[1] = (keep_low && current[1]) || set_low;
      current[2] = (keep_high && current[2]) || set_high;
    end
  end

  assign victim = current[0] ? {1'b1, current[2]} : {1'b0, current[1]};

endmodule
