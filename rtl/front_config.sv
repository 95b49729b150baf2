// Configuration requests of the front's region: boundary register, decode and
// response. A request is registered, decoded into one-hot profile and word
// selects in the next cycle, and carried out in the one after, at the same
// edge that loads config_response_valid. Requests outside region 0x1 are left
// to their own partitions and get no response here.
module front_config
  import dfa_pkg::*;
#(
  localparam int PROFILE_WORDS = 7
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // Configuration bus
  input  logic                     config_valid,
  input  logic                     config_write,
  input  logic [ADDRESS_W-1:0]     config_address,
  input  logic [DATA_W-1:0]        config_wdata,
  output logic                     config_response_valid,
  output logic [DATA_W-1:0]        config_response_rdata,

  // Profile table access
  output logic                     write_valid,
  output logic [PROFILES-1:0]      profile_select,
  output logic [PROFILE_WORDS-1:0] word_select,
  output logic [DATA_W-1:0]        write_data,
  input  logic [DATA_W-1:0]        profile_read_data,
  input  logic [SLOT_W:0]          slots_used
);

  localparam logic [11:0] SLOTS_OFFSET = 12'h100;

  // Boundary register
  logic                 request_valid;
  logic                 request_write;
  logic [ADDRESS_W-1:0] request_address;
  logic [DATA_W-1:0]    request_wdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= config_valid;
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (config_valid),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= config_write;
    request_address <= config_address;
    request_wdata <= config_wdata;
  end

  // Decode
  logic [11:0] offset;
  logic        profile_word;
  logic        decode_valid;
  logic        decode_write;
  logic        slots_select;

  assign offset = request_address[11:0];
  assign profile_word = (offset[11:8] == 4'h0) & (offset[3:0] < 4'(PROFILE_WORDS));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= request_valid & (request_address[15:12] == REGION_FRONT);
    end
  end

  logic decode_clk;

  clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (request_valid),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_write <= request_write;
    write_data <= request_wdata;
    slots_select <= offset == SLOTS_OFFSET;
    for (int p = 0; p < PROFILES; p++) begin
      profile_select[p] <= offset[7:4] == 4'(p);
    end
    for (int w = 0; w < PROFILE_WORDS; w++) begin
      word_select[w] <= profile_word & (offset[3:0] == 4'(w));
    end
  end

  assign write_valid = decode_valid & decode_write;

  // Response, with the write carried out at the same edge
  logic [DATA_W-1:0] read_data;
  assign read_data = profile_read_data | (slots_select ? DATA_W'(slots_used) : '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_response_valid <= 1'b0;
    end else begin
      config_response_valid <= decode_valid;
    end
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (decode_valid),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    config_response_rdata <= decode_write ? '0 : read_data;
  end

endmodule
