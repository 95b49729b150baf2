// Flow key hash and key message. The key is the header with the bytes outside
// the profile's mask set to zero, and its CRC-32 is split over two stages: the
// first registers one partial remainder for each group of key bytes, the
// second folds the partials and the constant part into the hash and loads the
// key message register. Each partial is the XOR of the key bits whose weight
// has a one in that hash bit, and the weights are worked out at elaboration.
module front_crc
  import dfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // Header input register and its profile
  input  logic                    header_valid,
  input  logic [HEADER_W-1:0]     header_data,
  input  logic [PROFILE_W-1:0]    header_profile,
  input  logic [SEQ_W-1:0]        header_seq,
  input  logic [SLOT_W-1:0]       header_slot,
  input  logic [HEADER_BYTES-1:0] profile_mask,
  input  logic                    profile_enable,
  input  logic [STATE_W-1:0]      profile_start_state,

  // Key message
  output logic                    key_valid,
  output logic [HASH_W-1:0]       key_hash,
  output logic [SLOT_W-1:0]       key_slot,
  output logic [PROFILE_W-1:0]    key_profile,
  output logic [SEQ_W-1:0]        key_seq,
  output logic [STATE_W-1:0]      key_start_state,
  output logic                    key_enable
);

  localparam logic [HASH_W-1:0] POLYNOMIAL = 32'h04C11DB7;
  localparam logic [HASH_W-1:0] CRC_INIT = 32'hFFFFFFFF;
  localparam logic [HASH_W-1:0] CRC_XOROUT = 32'hFFFFFFFF;
  localparam int GROUPS = 16;
  localparam int GROUP_W = HEADER_W / GROUPS;

  // Remainder times x, one zero bit through the shift register
  function automatic logic [HASH_W-1:0] times_x(logic [HASH_W-1:0] value);
    return {value[HASH_W-2:0], 1'b0} ^ (POLYNOMIAL & {HASH_W{value[HASH_W-1]}});
  endfunction

  // Key bits that feed one hash bit. The message is sent byte 0 first and
  // each byte from bit 7 down, so sequence bit n is data bit 8*(n/8)+7-n%8,
  // and its weight is x^(32+d) mod P with d the bits that follow it.
  function automatic logic [HEADER_W-1:0] hash_column(logic [$clog2(HASH_W)-1:0] hash_bit);
    logic [HASH_W-1:0] weight;
    logic [HEADER_W-1:0] column;
    weight = POLYNOMIAL;
    for (int n = HEADER_W - 1; n >= 0; n--) begin
      column[8 * (n / 8) + 7 - n % 8] = weight[hash_bit];
      weight = times_x(weight);
    end
    return column;
  endfunction

  // Hash of the all-zero key: the initial value shifted through 512 bits
  function automatic logic [HASH_W-1:0] zero_key_hash();
    logic [HASH_W-1:0] remainder;
    remainder = CRC_INIT;
    for (int n = 0; n < HEADER_W; n++) begin
      remainder = times_x(remainder);
    end
    return remainder ^ CRC_XOROUT;
  endfunction

  localparam logic [HASH_W-1:0] ZERO_KEY_HASH = zero_key_hash();

  // Masked key
  logic [HEADER_W-1:0] key;

  for (genvar i = 0; i < HEADER_BYTES; i++) begin : g_key_byte
    assign key[8 * i +: 8] = header_data[8 * i +: 8] & {8{profile_mask[i]}};
  end

  // First stage: partial remainders
  logic [HASH_W-1:0] partial_next [GROUPS];
  logic [HASH_W-1:0] partial [GROUPS];

  for (genvar b = 0; b < HASH_W; b++) begin : g_hash_bit
    localparam logic [HEADER_W-1:0] COLUMN = hash_column(b);
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign partial_next[g][b] = ^(key[g * GROUP_W +: GROUP_W] & COLUMN[g * GROUP_W +: GROUP_W]);
    end
  end

  logic                 stage_valid;
  logic [SLOT_W-1:0]    stage_slot;
  logic [PROFILE_W-1:0] stage_profile;
  logic [SEQ_W-1:0]     stage_seq;
  logic [STATE_W-1:0]   stage_start_state;
  logic                 stage_enable;
  logic                 stage_clk;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (header_valid),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      partial[g] <= partial_next[g];
    end
    stage_slot <= header_slot;
    stage_profile <= header_profile;
    stage_seq <= header_seq;
    stage_start_state <= profile_start_state;
    stage_enable <= profile_enable;
  end

  // Second stage: hash and key message register
  logic [HASH_W-1:0] hash;

  always_comb begin
    hash = ZERO_KEY_HASH;
    for (int g = 0; g < GROUPS; g++) begin
      hash = hash ^ partial[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      key_valid <= 1'b0;
    end else begin
      stage_valid <= header_valid;
      key_valid <= stage_valid;
    end
  end

  logic key_clk;

  clock_gate u_key_gate (
    .clk        (clk),
    .enable     (stage_valid),
    .test_enable(scan_en),
    .gated_clk  (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_hash <= hash;
    key_slot <= stage_slot;
    key_profile <= stage_profile;
    key_seq <= stage_seq;
    key_start_state <= stage_start_state;
    key_enable <= stage_enable;
  end

endmodule
