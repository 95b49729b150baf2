`timescale 1ns/1ps

// Four-state check: no control output of dfa_top is unknown once reset has acted
module dfa_xcheck_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg [4:0] scan_in = 5'b0;
  wire [4:0] scan_out;
  reg hdr_valid = 1'b0;
  wire hdr_ready;
  reg [511:0] hdr_data = 512'b0;
  reg [3:0] hdr_profile = 4'b0;
  reg [11:0] hdr_seq = 12'b0;
  wire res_valid;
  reg res_ready = 1'b1;
  wire [23:0] res_result;
  wire [11:0] res_seq;
  wire res_hit;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [15:0] reg_address = 16'b0;
  reg [31:0] reg_wdata = 32'b0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  dfa_top dut (
    .clk (clk), .rst_n (rst_n), .reg_clk (reg_clk), .reg_rst_n (reg_rst_n),
    .scan_en (1'b0), .scan_in (scan_in), .scan_out (scan_out),
    .hdr_valid (hdr_valid), .hdr_ready (hdr_ready), .hdr_data (hdr_data),
    .hdr_profile (hdr_profile), .hdr_seq (hdr_seq),
    .res_valid (res_valid), .res_ready (res_ready), .res_result (res_result),
    .res_seq (res_seq), .res_hit (res_hit),
    .reg_req (reg_req), .reg_write (reg_write), .reg_address (reg_address),
    .reg_wdata (reg_wdata), .reg_ack (reg_ack), .reg_rdata (reg_rdata)
  );

  always #0.5555 clk = ~clk;

  initial begin
    #0.37;
    forever #2.0 reg_clk = ~reg_clk;
  end

  integer errors = 0;
  integer results = 0;
  reg checking = 1'b0;

  // Control outputs on their own clocks, data outputs while they are valid
  always @(posedge clk) begin
    if (checking) begin
      if (^{hdr_ready, res_valid, scan_out[3:0]} === 1'bx) begin
        errors = errors + 1;
        if (errors < 20)
          $display("XCHECK %0t: hdr_ready %b res_valid %b scan_out %b", $realtime, hdr_ready, res_valid, scan_out);
      end
      if (res_valid === 1'b1 && ^{res_hit, res_result, res_seq} === 1'bx) begin
        errors = errors + 1;
        if (errors < 20)
          $display("XCHECK %0t: result fields %b %h %h", $realtime, res_hit, res_result, res_seq);
      end
      if (res_valid === 1'b1) begin
        results = results + 1;
        $display("XCHECK result seq %h: %h hit %b", res_seq, res_result, res_hit);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      if (^{reg_ack, scan_out[4]} === 1'bx) begin
        errors = errors + 1;
        if (errors < 20)
          $display("XCHECK %0t: reg_ack %b scan_out[4] %b", $realtime, reg_ack, scan_out[4]);
      end
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) begin
        errors = errors + 1;
        if (errors < 20)
          $display("XCHECK %0t: reg_rdata %h", $realtime, reg_rdata);
      end
    end
  end

  task access(input write, input [15:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge reg_clk);
      #0.5;
      reg_req = 1'b1;
      reg_write = write;
      reg_address = address;
      reg_wdata = data;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 2000) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      #0.5;
      reg_req = 1'b0;
      while (reg_ack !== 1'b0 && waited < 4000) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      if (waited >= 2000) begin
        errors = errors + 1;
        $display("XCHECK: register request %h was not answered", address);
      end
    end
  endtask

  task send_header(input [3:0] profile, input [11:0] seq);
    integer waited;
    begin
      @(posedge clk);
      #0.3;
      hdr_valid = 1'b1;
      hdr_profile = profile;
      hdr_seq = seq;
      hdr_data = {16{32'h5A3C_0F96}};
      waited = 0;
      @(posedge clk);
      while (hdr_ready !== 1'b1 && waited < 2000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      #0.3;
      hdr_valid = 1'b0;
    end
  endtask

  initial begin
    // Reset has acted once both synchronizer chains and the partition registers have seen it
    #30.0 checking = 1'b1;
    #70.0 reg_rst_n = 1'b1;
    #3.3 rst_n = 1'b1;
    repeat (400) @(posedge clk);

    // A profile with a scan of 0 bytes from state 0, whose record is written first
    access(1'b0, 16'h0000, 32'h0);
    access(1'b1, 16'h6400, 32'h0);
    access(1'b1, 16'h6401, 32'h0);
    access(1'b1, 16'h6402, 32'h0000_0123);
    access(1'b1, 16'h6403, 32'h0);
    access(1'b1, 16'h6404, 32'h0);
    access(1'b1, 16'h1001, 32'hFFFF_FFFF);
    access(1'b1, 16'h1000, 32'h0000_0001);
    send_header(4'd0, 12'h001);
    send_header(4'd1, 12'h002);
    send_header(4'd0, 12'h003);
    access(1'b0, 16'h0003, 32'h0);
    repeat (300) @(posedge clk);

    if (results == 0) begin
      errors = errors + 1;
      $display("XCHECK: no result came back");
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown outputs", errors);
    $finish;
  end

endmodule
