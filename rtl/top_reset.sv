// Reset synchronizers and the per-partition core reset registers
module top_reset
  import dfa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reg_clk,
  input  logic               reg_rst_n,

  // Core domain
  output logic               top_rst_n,
  output logic               front_rst_n,
  output logic [WALKERS-1:0] walker_rst_n,

  // Register clock domain
  output logic               register_rst_n,
  output logic               core_running
);

  // Core reset. The top's own logic takes the synchronizer output, and each
  // partition gets a register of its own, which the partition registers again.
  sync_cell u_core_sync (
    .clk     (clk),
    .data_in (rst_n),
    .data_out(top_rst_n)
  );

  always_ff @(posedge clk) begin
    front_rst_n <= top_rst_n;
  end

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker_reset
    always_ff @(posedge clk) begin
      walker_rst_n[walker] <= top_rst_n;
    end
  end

  // Register port reset
  sync_cell u_register_sync (
    .clk     (reg_clk),
    .data_in (reg_rst_n),
    .data_out(register_rst_n)
  );

  // Core reset seen from reg_clk. We take the core's synchronized reset rather
  // than the pin, so reg_clk never sees the core leave reset before it has.
  sync_cell u_core_seen_sync (
    .clk     (reg_clk),
    .data_in (top_rst_n),
    .data_out(core_running)
  );

endmodule
