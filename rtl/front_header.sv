// Header input register, header slot ring and the profile of each slot.
// The input register loads in every cycle in which hdr_ready is high, and
// header_valid marks the loads that were a transfer, which get the next slot
// of the ring. The slot count rises on each header and falls on each retire,
// which always frees the oldest slot, and hdr_ready is computed one cycle
// ahead from the next count, the three-cycle holdoff and the enables.
module front_header
  import dfa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Header interface
  input  logic                 hdr_valid,
  output logic                 hdr_ready,
  input  logic [HEADER_W-1:0]  hdr_data,
  input  logic [PROFILE_W-1:0] hdr_profile,
  input  logic [SEQ_W-1:0]     hdr_seq,
  input  logic                 header_enable,
  input  logic                 retire_valid,

  // Header input register, valid in the cycle after the handshake
  output logic                 header_valid,
  output logic [HEADER_W-1:0]  header_data,
  output logic [PROFILE_W-1:0] header_profile,
  output logic [PROFILES-1:0]  header_profile_select,
  output logic [SEQ_W-1:0]     header_seq,
  output logic [SLOT_W-1:0]    header_slot,
  output logic [SLOT_W:0]      slots_used,

  // Profile of a slot, for the beat server
  input  logic [SLOT_W-1:0]    lookup_slot,
  output logic [PROFILE_W-1:0] lookup_profile
);

  logic accept;
  assign accept = hdr_valid & hdr_ready;

  // Header input register. The gate opens on the registered hdr_ready alone,
  // to keep hdr_valid off its enable, which is clocked near the root of the
  // tree. The profile is also kept one-hot, because it selects the key mask of
  // every key byte in the next cycle.
  // Gated, not enable flops: those clock all 550 flops every cycle, this one cycle in four under load.
  logic [SLOT_W-1:0] next_slot;
  logic header_clk;

  clock_gate u_header_gate (
    .clk        (clk),
    .enable     (hdr_ready),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_data <= hdr_data;
    header_profile <= hdr_profile;
    header_profile_select <= PROFILES'(1) << hdr_profile;
    header_seq <= hdr_seq;
    header_slot <= next_slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= accept;
    end
  end

  // Boundary registers of the top's controls
  logic enable_q;
  logic retire_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      retire_q <= 1'b0;
    end else begin
      enable_q <= header_enable;
      retire_q <= retire_valid;
    end
  end

  // Slot ring
  logic release_slot;
  logic [SLOT_W:0] used_next;

  assign release_slot = retire_q & (slots_used != '0);

  always_comb begin
    used_next = slots_used;
    if (accept & !release_slot) begin
      used_next = slots_used + 1'b1;
    end else if (!accept & release_slot) begin
      used_next = slots_used - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_slot <= '0;
      slots_used <= '0;
    end else begin
      if (accept) begin
        next_slot <= next_slot + 1'b1;
      end
      slots_used <= used_next;
    end
  end

  // Ready, one cycle ahead
  logic [1:0] holdoff;
  logic [1:0] holdoff_next;

  always_comb begin
    holdoff_next = '0;
    if (accept) begin
      holdoff_next = 2'd3;
    end else if (holdoff != '0) begin
      holdoff_next = holdoff - 1'b1;
    end
  end

  // rst_n is taken here as well as its boundary register, so that hdr_ready
  // is already low in the first cycle in which the front is held in reset.
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      holdoff <= '0;
      hdr_ready <= 1'b0;
    end else begin
      holdoff <= holdoff_next;
      hdr_ready <= enable_q & (holdoff_next == '0) & (used_next != (SLOT_W + 1)'(SLOTS));
    end
  end

  // Profile of each slot
  logic [PROFILE_W-1:0] slot_profile [SLOTS];

  always_ff @(posedge clk) begin
    if (header_valid) begin
      slot_profile[header_slot] <= header_profile;
    end
  end

  assign lookup_profile = slot_profile[lookup_slot];

endmodule
