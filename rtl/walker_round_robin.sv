// Round-robin arbiter: the search starts just past the last winner
module walker_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;
  logic [WIDTH-1:0] next_after_last;

  assign upper_request = request & after_last;

  // Lowest set bit of each half
  always_comb begin
    logic upper_seen;
    logic lower_seen;
    upper_seen = 1'b0;
    lower_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      upper_grant[i] = upper_request[i] & ~upper_seen;
      lower_grant[i] = request[i] & ~lower_seen;
      upper_seen = upper_seen | upper_request[i];
      lower_seen = lower_seen | request[i];
    end
  end

  assign grant = (|upper_request) ? upper_grant : lower_grant;

  // Positions above the winner
  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      next_after_last[i] = passed;
      passed = passed | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      after_last <= '1;
    else if (advance && (|request))
      after_last <= next_after_last;
  end

endmodule
