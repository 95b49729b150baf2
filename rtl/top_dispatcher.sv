// Walk dispatch in header order. The dispatcher follows the reorder-buffer
// ring behind the lookups, passes over hits and disabled headers, and waits
// at a miss until a context is free. The miss goes to the lowest free context
// of the walker with the most free contexts, counted in the cycle before, and
// we wait a cycle after each dispatch so that the count includes it.
module top_dispatcher
  import dfa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Reorder-buffer entry at the dispatch pointer
  output logic [SLOT_W:0]       dispatch_pointer,
  input  logic                  entry_looked_up,
  input  logic                  entry_done,
  input  logic [STATE_W-1:0]    entry_start_state,

  // Finished walks
  input  logic                  free_valid,
  input  logic [WALKER_W-1:0]   free_walker,
  input  logic [CONTEXT_W-1:0]  free_context,

  // Dispatch to the front
  output logic                  dispatch_valid,
  output logic [WALKER_W-1:0]   dispatch_walker,
  output logic [CONTEXT_W-1:0]  dispatch_context,
  output logic [SLOT_W-1:0]     dispatch_slot,
  output logic [STATE_W-1:0]    dispatch_start_state
);

  // Free contexts of each walker
  logic [CONTEXTS-1:0] free_mask [WALKERS];
  logic [FREE_COUNT_W-1:0] free_count [WALKERS];
  logic [WALKER_W-1:0] best_walker;
  logic best_free;
  logic any_free;

  function automatic logic [WALKER_W-1:0] pick(input logic [FREE_COUNT_W-1:0] counts [WALKERS]);
    logic [WALKER_W-1:0] best;
    best = '0;
    for (int walker = 1; walker < WALKERS; walker++) begin
      if (counts[walker] > counts[best]) begin
        best = WALKER_W'(walker);
      end
    end
    return best;
  endfunction

  always_comb begin
    any_free = 1'b0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      any_free = any_free || (free_mask[walker] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_walker <= '0;
      best_free <= 1'b0;
    end else begin
      best_walker <= pick(free_count);
      best_free <= any_free;
    end
  end

  // Lowest free context of the picked walker
  logic [CONTEXTS-1:0] best_mask;
  logic [CONTEXT_W-1:0] context_choice;

  assign best_mask = free_mask[best_walker];

  always_comb begin
    context_choice = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (best_mask[index]) begin
        context_choice = CONTEXT_W'(index);
      end
    end
  end

  // Ring walk
  logic skip;
  logic dispatch;

  assign skip = entry_looked_up && entry_done;
  assign dispatch = entry_looked_up && !entry_done && best_free && !dispatch_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_pointer <= '0;
    end else if (skip || dispatch) begin
      dispatch_pointer <= dispatch_pointer + 1'b1;
    end
  end

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
    logic taken;
    logic freed;

    assign taken = dispatch && best_walker == WALKER_W'(walker);
    assign freed = free_valid && free_walker == WALKER_W'(walker);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_count[walker] <= FREE_COUNT_W'(CONTEXTS);
      end else if (taken && !freed) begin
        free_count[walker] <= free_count[walker] - 1'b1;
      end else if (freed && !taken) begin
        free_count[walker] <= free_count[walker] + 1'b1;
      end
    end

    for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          free_mask[walker][index] <= 1'b1;
        end else if (taken && context_choice == CONTEXT_W'(index)) begin
          free_mask[walker][index] <= 1'b0;
        end else if (freed && free_context == CONTEXT_W'(index)) begin
          free_mask[walker][index] <= 1'b1;
        end
      end
    end
  end

  // Dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_walker <= best_walker;
    dispatch_context <= context_choice;
    dispatch_slot <= dispatch_pointer[SLOT_W-1:0];
    dispatch_start_state <= entry_start_state;
  end

endmodule
