// Register block of one walker. A request is carried out at once, or handed
// to the class map or the slow bank port, and is answered by one response once
// it is done. It also holds the staged record and the error status.
module walker_config
  import dfa_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Request from the link, fields held until the next request
  input  logic                  request_valid,
  input  logic                  request_write,
  input  logic [11:0]           request_offset,
  input  logic [DATA_W-1:0]     request_wdata,

  // Class map
  output logic                  class_start,
  input  logic                  class_done,
  input  logic                  class_read,
  input  logic [CLASSES-1:0]    class_rdata,

  // Slow bank port
  output logic                  bank_start,
  output logic                  bank_write,
  output logic [STATE_W-1:0]    bank_state,
  output logic [RECORD_W-1:0]   staging,
  input  logic                  bank_done,
  input  logic                  fetch_load,
  input  logic [RECORD_W-1:0]   fetch_data,

  // Status
  input  logic                  walk_error,
  input  logic [CONTEXTS-1:0]   busy,

  // Response
  output logic                  response_valid,
  output logic [DATA_W-1:0]     response_rdata,
  input  logic                  response_taken
);

  localparam logic [11:0] STAGE_BASE = 12'h400;
  localparam logic [11:0] COMMIT = 12'h404;
  localparam logic [11:0] FETCH = 12'h405;
  localparam logic [11:0] STATUS = 12'h800;
  localparam logic [11:0] ERRORS = 12'h801;
  localparam logic [11:0] BUSY = 12'h802;

  // Decode
  logic       is_class;
  logic       is_stage;
  logic       is_bank;
  logic       is_status;
  logic       is_errors;
  logic       is_busy;
  logic [1:0] stage_word;

  assign is_class = request_offset[11:8] == 4'h0;
  assign is_stage = request_offset[11:2] == STAGE_BASE[11:2];
  assign is_bank = request_write && (request_offset == COMMIT || request_offset == FETCH);
  assign is_status = request_offset == STATUS;
  assign is_errors = request_offset == ERRORS;
  assign is_busy = request_offset == BUSY;
  assign stage_word = request_offset[1:0];

  assign class_start = request_valid && is_class;
  assign bank_start = request_valid && is_bank;
  assign bank_write = request_offset == COMMIT;
  assign bank_state = request_wdata[STATE_W-1:0];

  // Staged record, cleared by the core reset
  for (genvar w = 0; w < 4; w++) begin : g_stage
    logic        stage_write;
    logic        stage_clk;
    logic [31:0] word;

    assign stage_write = request_valid && request_write && is_stage && stage_word == 2'(w);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_write || fetch_load || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!reset_n)
        word <= '0;
      else if (fetch_load)
        word <= fetch_data[32*w +: 32];
      else
        word <= request_wdata;
    end

    assign staging[32*w +: 32] = word;
  end

  // Status and error count
  logic              status_walk_error;
  logic [DATA_W-1:0] error_count;
  logic              status_write;
  logic              errors_write;

  assign status_write = request_valid && request_write && is_status;
  assign errors_write = request_valid && request_write && is_errors;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_walk_error <= 1'b0;
      error_count <= '0;
    end else begin
      if (walk_error)
        status_walk_error <= 1'b1;
      else if (status_write && request_wdata[0])
        status_walk_error <= 1'b0;

      if (errors_write)
        error_count <= '0;
      else if (walk_error && error_count != '1)
        error_count <= error_count + 1'b1;
    end
  end

  // Immediate reads
  logic [DATA_W-1:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    if (is_stage)
      register_rdata = staging[32*stage_word +: 32];
    else if (is_status)
      register_rdata = {{(DATA_W-1){1'b0}}, status_walk_error};
    else if (is_errors)
      register_rdata = error_count;
    else if (is_busy)
      register_rdata = DATA_W'(busy);
  end

  // Response
  logic immediate;
  logic response_clk;
  logic response_set;

  assign immediate = request_valid && !is_class && !is_bank;
  assign response_set = immediate || class_done || bank_done;

  always_ff @(posedge clk) begin
    if (!reset_n)
      response_valid <= 1'b0;
    else if (response_set)
      response_valid <= 1'b1;
    else if (response_taken)
      response_valid <= 1'b0;
  end

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_set),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  // Writes answer 0
  always_ff @(posedge response_clk) begin
    if (class_read)
      response_rdata <= class_rdata;
    else if (!request_write && immediate)
      response_rdata <= register_rdata;
    else
      response_rdata <= '0;
  end

endmodule
