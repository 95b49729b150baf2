// Saturating 32-bit event counter, cleared by a register write
module top_counter
  import dfa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              increment,
  input  logic              clear,
  output logic [DATA_W-1:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (increment && !(&count)) begin
      count <= count + 1'b1;
    end
  end

endmodule
