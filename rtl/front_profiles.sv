// Profile table: 16 profiles of seven register words each, held in flops.
// Every word has its own clock gate, opened by a configuration write to that
// word, so the words need no load mux. Reset opens every gate and loads zero,
// which leaves every profile disabled. Three read ports serve the key path,
// the beat server and configuration reads.
module front_profiles
  import dfa_pkg::*;
#(
  localparam int PROFILE_WORDS = 7
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // Configuration access, selects one-hot
  input  logic                      write_valid,
  input  logic [PROFILES-1:0]       profile_select,
  input  logic [PROFILE_WORDS-1:0]  word_select,
  input  logic [DATA_W-1:0]         write_data,
  output logic [DATA_W-1:0]         read_data,

  // Key path, profile one-hot
  input  logic [PROFILES-1:0]       key_profile_select,
  output logic [HEADER_BYTES-1:0]   key_mask,
  output logic                      key_enable,
  output logic [STATE_W-1:0]        key_start_state,

  // Beat server
  input  logic [PROFILE_W-1:0]      field_profile,
  output logic [FIELD_OFFSET_W-1:0] field_offset [SCAN_FIELDS],
  output logic [FIELD_LENGTH_W-1:0] field_length [SCAN_FIELDS]
);

  localparam int MASK_LO_WORD = 1;
  localparam int MASK_HI_WORD = 2;
  localparam int FIELD_WORD = 3;

  logic                      enable [PROFILES];
  logic [STATE_W-1:0]        start_state [PROFILES];
  logic [HEADER_BYTES-1:0]   mask [PROFILES];
  logic [FIELD_OFFSET_W-1:0] offset [PROFILES][SCAN_FIELDS];
  logic [FIELD_LENGTH_W-1:0] length [PROFILES][SCAN_FIELDS];
  logic [DATA_W-1:0]         readback [PROFILES][PROFILE_WORDS];

  logic [DATA_W-1:0] load_data;
  assign load_data = reset_n ? write_data : '0;

  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    logic [PROFILE_WORDS-1:0] word_clk;

    // Word gates
    for (genvar w = 0; w < PROFILE_WORDS; w++) begin : g_word
      logic load;
      assign load = (write_valid & profile_select[p] & word_select[w]) | !reset_n;

      clock_gate u_word_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (word_clk[w])
      );
    end

    // PROFILE
    logic               profile_enable;
    logic [STATE_W-1:0] profile_start_state;

    always_ff @(posedge word_clk[0]) begin
      profile_enable <= load_data[0];
      profile_start_state <= load_data[16 +: STATE_W];
    end

    // MASK_LO and MASK_HI
    logic [HEADER_BYTES/2-1:0] mask_low;
    logic [HEADER_BYTES/2-1:0] mask_high;

    always_ff @(posedge word_clk[MASK_LO_WORD]) begin
      mask_low <= load_data;
    end

    always_ff @(posedge word_clk[MASK_HI_WORD]) begin
      mask_high <= load_data;
    end

    assign enable[p] = profile_enable;
    assign start_state[p] = profile_start_state;
    assign mask[p] = {mask_high, mask_low};
    assign readback[p][0] = DATA_W'({profile_start_state, 15'b0, profile_enable});
    assign readback[p][MASK_LO_WORD] = mask_low;
    assign readback[p][MASK_HI_WORD] = mask_high;

    // FIELD0 to FIELD3
    for (genvar f = 0; f < SCAN_FIELDS; f++) begin : g_field
      logic [FIELD_OFFSET_W-1:0] field_start;
      logic [FIELD_LENGTH_W-1:0] field_bytes;

      always_ff @(posedge word_clk[FIELD_WORD + f]) begin
        field_start <= load_data[FIELD_OFFSET_W-1:0];
        field_bytes <= load_data[8 +: FIELD_LENGTH_W];
      end

      assign offset[p][f] = field_start;
      assign length[p][f] = field_bytes;
      assign readback[p][FIELD_WORD + f] = DATA_W'({field_bytes, 2'b0, field_start});
    end
  end

  // Key port
  always_comb begin
    key_mask = '0;
    key_enable = 1'b0;
    key_start_state = '0;
    for (int p = 0; p < PROFILES; p++) begin
      key_mask = key_mask | (mask[p] & {HEADER_BYTES{key_profile_select[p]}});
      key_enable = key_enable | (enable[p] & key_profile_select[p]);
      key_start_state = key_start_state | (start_state[p] & {STATE_W{key_profile_select[p]}});
    end
  end

  // Beat server port
  for (genvar f = 0; f < SCAN_FIELDS; f++) begin : g_field_port
    assign field_offset[f] = offset[field_profile][f];
    assign field_length[f] = length[field_profile][f];
  end

  // Configuration read, an AND-OR over the one-hot selects
  always_comb begin
    read_data = '0;
    for (int p = 0; p < PROFILES; p++) begin
      for (int w = 0; w < PROFILE_WORDS; w++) begin
        read_data = read_data | (readback[p][w] & {DATA_W{profile_select[p] & word_select[w]}});
      end
    end
  end

endmodule
