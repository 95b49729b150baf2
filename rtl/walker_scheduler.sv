// Issues one byte step a cycle to an eligible context and registers the state
// that its table read selects (the next-state register). Contexts whose last
// step read continuation records go first, and otherwise the context with the
// oldest walk, so that walks end close to the order of their dispatches.
module walker_scheduler
  import dfa_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic [CONTEXTS-1:0]               dispatched,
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

  // Walk ages: older[i][j] is set while context i holds an older walk than
  // j. Only the pairs with i < j are flops, and the rest are their inverses.
  // A dispatch makes its context the youngest.
  logic [CONTEXTS-1:0][CONTEXTS-1:0] older;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_age
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < CONTEXTS; j++) begin : g_pair
      logic first_older;

      always_ff @(posedge clk) begin
        if (!reset_n)
          first_older <= 1'b1;
        else if (dispatched[i])
          first_older <= 1'b0;
        else if (dispatched[j])
          first_older <= 1'b1;
      end

      assign older[i][j] = first_older;
      assign older[j][i] = ~first_older;
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < CONTEXTS; j++)
        beaten = beaten | (request[j] & older[j][i]);
      issue[i] = request[i] & ~beaten;
    end
  end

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
