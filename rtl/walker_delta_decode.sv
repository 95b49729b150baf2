// Turns a record's deltas into the table entry enables and values of one
// context; a first start record also fills every other entry with the start
// state
module walker_delta_decode
  import dfa_pkg::*;
(
  input  logic [DELTAS*(CLASS_W+STATE_W)-1:0]    deltas,
  input  logic [DELTAS-1:0]                      effective,
  input  logic                                   fill,
  input  logic [STATE_W-1:0]                     fill_state,
  output logic [CLASSES-1:0]                     entry_write,
  output logic [CLASSES-1:0][STATE_W-1:0]        entry_value
);

  localparam int DELTA_W = CLASS_W + STATE_W;

  always_comb begin
    for (int i = 0; i < CLASSES; i++) begin
      logic any_match;
      logic [STATE_W-1:0] value;
      any_match = 1'b0;
      value = '0;
      for (int d = 0; d < DELTAS; d++) begin
        logic match;
        match = effective[d] && deltas[d*DELTA_W+STATE_W +: CLASS_W] == CLASS_W'(i);
        any_match = any_match | match;
        value = value | ({STATE_W{match}} & deltas[d*DELTA_W +: STATE_W]);
      end
      entry_write[i] = any_match | fill;
      entry_value[i] = value | ({STATE_W{fill & ~any_match}} & fill_state);
    end
  end

endmodule
