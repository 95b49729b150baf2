// Simulation model of fakeram7_256x32: a write replaces the word, a read returns the old word
module fakeram7_256x32 (
  input  wire             clk,
  input  wire             ce_in,
  input  wire             we_in,
  input  wire [7:0]       addr_in,
  input  wire [31:0]     wd_in,
  output reg  [31:0]     rd_out
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
