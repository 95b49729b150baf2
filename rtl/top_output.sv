// Result output register and reorder-buffer head. The register loads only
// while it is empty, from the head entry or, when the compare stage holds a
// hit or disabled header of the head slot, straight from edge 4. A transfer
// advances the head and retires its slot to the front, and the register stays
// empty for one cycle, so res_ready drives only the valid bit, the head and
// the retire register.
module top_output
  import dfa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Header answered at the compare stage, edge 4
  input  logic                 lookup_valid,
  input  logic [SLOT_W-1:0]    lookup_slot,
  input  logic [SEQ_W-1:0]     lookup_seq,
  input  logic                 lookup_enable,
  input  logic                 lookup_hit,
  input  logic [ACCEPT_W-1:0]  lookup_result,

  // Head entry, also as a one-hot select of its slot
  output logic [SLOT_W:0]      head_pointer,
  output logic [SLOTS-1:0]     head_select,
  input  logic                 head_ready,
  input  logic [ACCEPT_W-1:0]  head_result,
  input  logic [SEQ_W-1:0]     head_seq,
  input  logic                 head_hit,

  // Result interface
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [ACCEPT_W-1:0]  res_result,
  output logic [SEQ_W-1:0]     res_seq,
  output logic                 res_hit,

  // Slot release to the front
  output logic                 retire_valid,
  output logic [SLOT_W-1:0]    retire_slot
);

  logic bypass;
  logic load;
  logic transfer;

  assign bypass = lookup_valid && (!lookup_enable || lookup_hit)
                  && lookup_slot == head_pointer[SLOT_W-1:0];
  assign load = !res_valid && (bypass || head_ready);
  assign transfer = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      head_pointer <= '0;
      retire_valid <= 1'b0;
    end else begin
      res_valid <= load || (res_valid && !res_ready);
      if (transfer) begin
        head_pointer <= head_pointer + 1'b1;
      end
      retire_valid <= transfer;
    end
  end

  // The head's select turns with the head pointer, so that no decoder
  // stands in front of the head read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= SLOTS'(1);
    end else if (transfer) begin
      head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_result <= bypass ? lookup_result : head_result;
      res_seq <= bypass ? lookup_seq : head_seq;
      res_hit <= bypass ? lookup_hit : head_hit;
    end
    retire_slot <= head_pointer[SLOT_W-1:0];
  end

endmodule
