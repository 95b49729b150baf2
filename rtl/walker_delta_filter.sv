// Marks the deltas of a record that reach the table: inside the count and
// not overridden by a later delta of the same class
module walker_delta_filter
  import dfa_pkg::*;
(
  input  logic [DELTAS*(CLASS_W+STATE_W)-1:0] deltas,
  input  logic [2:0]                          count,
  output logic [DELTAS-1:0]                   effective
);

  localparam int DELTA_W = CLASS_W + STATE_W;

  logic [DELTAS-1:0] in_count;

  // Counts 5 to 7 are taken as 4
  assign in_count[0] = count != 3'd0;
  assign in_count[1] = count >= 3'd2;
  assign in_count[2] = count >= 3'd3;
  assign in_count[3] = count >= 3'd4;

  always_comb begin
    for (int d = 0; d < DELTAS; d++) begin
      logic overridden;
      overridden = 1'b0;
      for (int e = d + 1; e < DELTAS; e++) begin
        overridden = overridden | (in_count[e] &&
          deltas[e*DELTA_W+STATE_W +: CLASS_W] == deltas[d*DELTA_W+STATE_W +: CLASS_W]);
      end
      effective[d] = in_count[d] & ~overridden;
    end
  end

endmodule
