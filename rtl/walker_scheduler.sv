// Issues one byte step a cycle to an eligible context, round robin, and
// registers the state that its table read selects (the next-state register).
// Contexts whose last step read continuation records go first.
module walker_scheduler
  import dfa_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic [CONTEXTS-1:0]               eligible,
  input  logic [CONTEXTS-1:0]               chained,
  input  logic [CONTEXTS-1:0][STATE_W-1:0]  next_state,
  output logic [CONTEXTS-1:0]               issue,
  output logic                              step_valid,
  output logic [CONTEXTS-1:0]               step_context,
  output logic [STATE_W-1:0]                step_state
);

  logic [STATE_W-1:0]  selected_state;
  logic [CONTEXTS-1:0] urgent;
  logic [CONTEXTS-1:0] request;

  assign urgent = eligible & chained;
  assign request = (|urgent) ? urgent : eligible;

  walker_round_robin #(
    .WIDTH(CONTEXTS)
  ) u_arbiter (
    .clk    (clk),
    .reset_n(reset_n),
    .request(request),
    .advance(1'b1),
    .grant  (issue)
  );

  always_comb begin
    selected_state = '0;
    for (int c = 0; c < CONTEXTS; c++)
      selected_state = selected_state | ({STATE_W{issue[c]}} & next_state[c]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      step_valid <= 1'b0;
    else
      step_valid <= |eligible;
  end

  always_ff @(posedge clk) begin
    step_context <= issue;
    step_state <= selected_state;
  end

endmodule
