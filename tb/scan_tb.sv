`timescale 1ns/1ps

// Shift simulation of every scan chain of a netlist
module scan_tb;

  `include "scan_chains.svh"

  localparam int SHIFTS = LONGEST + 32;
  localparam int SEED = 1;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] done = '0;
  integer errors [CHAINS];

  scan_harness u_harness (
    .clk     (clk),
    .reg_clk (reg_clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks at 100 MHz, reg_clk offset from clk
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 reg_clk = ~reg_clk;
  end

  // One checker a chain, on that chain's own clock
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int LENGTH = LENGTHS[chain*32 +: 32];
    wire chain_clk = ON_REG_CLK[chain] ? reg_clk : clk;
    reg pattern [0:SHIFTS];
    integer shift = 0;
    integer compared = 0;
    integer mismatches = 0;
    integer unknown = 0;
    integer seed = SEED + chain;
    reg expected;

    initial begin
      errors[chain] = 0;
      for (int i = 0; i <= SHIFTS; i++)
        pattern[i] = $random(seed);
      scan_in[chain] = pattern[0];
    end

    // After shift k the chain's last flop holds bit k - LENGTH
    always @(negedge chain_clk) begin
      if (!done[chain]) begin
        shift = shift + 1;
        if (shift >= LENGTH) begin
          expected = pattern[shift-LENGTH] ^ INVERTED[chain];
          compared = compared + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown = unknown + 1;
            if (unknown <= 3)
              $display("SCAN chain %0d: shift %0d, scan_out is %b", chain, shift, scan_out[chain]);
          end else if (scan_out[chain] !== expected) begin
            mismatches = mismatches + 1;
            if (mismatches <= 3)
              $display("SCAN chain %0d: shift %0d, scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
          end
        end
        if (shift == SHIFTS) begin
          errors[chain] = mismatches + unknown;
          $display("SCAN chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches, %0d unknown",
                   chain, LENGTH, INVERTED[chain] ? "inverting" : "not inverting", compared, mismatches, unknown);
          done[chain] = 1'b1;
        end else begin
          scan_in[chain] = pattern[shift];
        end
      end
    end
  end

  // Verdict once every chain has shifted
  initial begin
    integer failed;
    wait (&done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (errors[chain] != 0)
        failed = failed + 1;
    if (failed == 0)
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
