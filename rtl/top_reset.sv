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

  // Core reset
  logic core_sync_n;

  sync_cell u_core_sync (
    .clk     (clk),
    .data_in (rst_n),
    .data_out(core_sync_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n <= core_sync_n;
    front_rst_n <= core_sync_n;
  end

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker_reset
    always_ff @(posedge clk) begin
      walker_rst_n[walker] <= core_sync_n;
    end
  end

  // Register port reset
  sync_cell u_register_sync (
    .clk     (reg_clk),
    .data_in (reg_rst_n),
    .data_out(register_rst_n)
  );

  // Core reset seen from reg_clk. We take the top's own reset register rather
  // than the pin, so reg_clk never sees the core leave reset before it has.
  sync_cell u_core_seen_sync (
    .clk     (reg_clk),
    .data_in (top_rst_n),
    .data_out(core_running)
  );

endmodule
