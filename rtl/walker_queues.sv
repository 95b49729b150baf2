// Own westbound queues: each context holds at most one unsent beat request
// and one result, and a round robin picks the one offered to the west merge
module walker_queues
  import dfa_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  // Context side
  input  logic [CONTEXTS-1:0]                   request_valid,
  input  logic [CONTEXTS-1:0][BEAT_INDEX_W-1:0] request_index,
  input  logic [CONTEXTS-1:0][SLOT_W-1:0]       slot,
  output logic [CONTEXTS-1:0]                   request_taken,
  input  logic [CONTEXTS-1:0]                   result_valid,
  input  logic [CONTEXTS-1:0]                   result_error,
  input  logic [CONTEXTS-1:0][ACCEPT_W-1:0]     best,
  output logic [CONTEXTS-1:0]                   result_taken,

  // Link side
  output logic                                  own_request_valid,
  output logic [CONTEXT_W-1:0]                  own_request_context,
  output logic [SLOT_W-1:0]                     own_request_slot,
  output logic [BEAT_INDEX_W-1:0]               own_request_index,
  input  logic                                  own_request_taken,

  output logic                                  own_result_valid,
  output logic [CONTEXT_W-1:0]                  own_result_context,
  output logic [SLOT_W-1:0]                     own_result_slot,
  output logic [ACCEPT_W-1:0]                   own_result_accept,
  input  logic                                  own_result_taken,

  output logic                                  walk_error
);

  logic [CONTEXTS-1:0] request_pick;
  logic [CONTEXTS-1:0] result_pick;

  walker_round_robin #(
    .WIDTH(CONTEXTS)
  ) u_request_arbiter (
    .clk    (clk),
    .reset_n(reset_n),
    .request(request_valid),
    .advance(own_request_taken),
    .grant  (request_pick)
  );

  walker_round_robin #(
    .WIDTH(CONTEXTS)
  ) u_result_arbiter (
    .clk    (clk),
    .reset_n(reset_n),
    .request(result_valid),
    .advance(own_result_taken),
    .grant  (result_pick)
  );

  assign own_request_valid = |request_valid;
  assign own_result_valid = |result_valid;
  assign request_taken = request_pick & {CONTEXTS{own_request_taken}};
  assign result_taken = result_pick & {CONTEXTS{own_result_taken}};

  // A walk that broke a bound returns 0
  always_comb begin
    logic picked_error;
    own_request_context = '0;
    own_request_slot = '0;
    own_request_index = '0;
    own_result_context = '0;
    own_result_slot = '0;
    own_result_accept = '0;
    picked_error = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      own_request_context = own_request_context | ({CONTEXT_W{request_pick[c]}} & CONTEXT_W'(c));
      own_request_slot = own_request_slot | ({SLOT_W{request_pick[c]}} & slot[c]);
      own_request_index = own_request_index | ({BEAT_INDEX_W{request_pick[c]}} & request_index[c]);
      own_result_context = own_result_context | ({CONTEXT_W{result_pick[c]}} & CONTEXT_W'(c));
      own_result_slot = own_result_slot | ({SLOT_W{result_pick[c]}} & slot[c]);
      own_result_accept = own_result_accept
        | ({ACCEPT_W{result_pick[c] & ~result_error[c]}} & best[c]);
      picked_error = picked_error | (result_pick[c] & result_error[c]);
    end
    walk_error = picked_error & own_result_taken;
  end

endmodule
