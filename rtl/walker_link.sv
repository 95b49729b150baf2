// Chain link of one walker. A message passes through one register on its way
// across, and that register drives both the walker's own use and the chain
// output, so the chain wire crosses the walker between the register and the
// far edge. Eastbound messages for this walker are handed inward and the rest
// leave on the east edge. Westbound messages from the east always go first at
// the west merge, and the walker's own wait until a free cycle.
module walker_link
  import dfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [WALKER_W-1:0]     walker_id,

  // West edge, eastbound inputs
  input  logic                    west_dispatch_valid,
  input  logic [WALKER_W-1:0]     west_dispatch_walker,
  input  logic [CONTEXT_W-1:0]    west_dispatch_context,
  input  logic [SLOT_W-1:0]       west_dispatch_slot,
  input  logic [STATE_W-1:0]      west_dispatch_start_state,

  input  logic                    west_beat_valid,
  input  logic [WALKER_W-1:0]     west_beat_walker,
  input  logic [CONTEXT_W-1:0]    west_beat_context,
  input  logic [BEAT_INDEX_W-1:0] west_beat_index,
  input  logic [BEAT_W-1:0]       west_beat_data,
  input  logic [BEAT_COUNT_W-1:0] west_beat_count,
  input  logic                    west_beat_last,

  input  logic                    west_config_valid,
  input  logic                    west_config_write,
  input  logic [ADDRESS_W-1:0]    west_config_address,
  input  logic [DATA_W-1:0]       west_config_wdata,

  // West edge, westbound outputs
  output logic                    west_beat_request_valid,
  output logic [WALKER_W-1:0]     west_beat_request_walker,
  output logic [CONTEXT_W-1:0]    west_beat_request_context,
  output logic [SLOT_W-1:0]       west_beat_request_slot,
  output logic [BEAT_INDEX_W-1:0] west_beat_request_index,

  output logic                    west_result_valid,
  output logic [WALKER_W-1:0]     west_result_walker,
  output logic [CONTEXT_W-1:0]    west_result_context,
  output logic [SLOT_W-1:0]       west_result_slot,
  output logic [ACCEPT_W-1:0]     west_result_accept,

  output logic                    west_config_response_valid,
  output logic [DATA_W-1:0]       west_config_response_rdata,

  // East edge, eastbound outputs
  output logic                    east_dispatch_valid,
  output logic [WALKER_W-1:0]     east_dispatch_walker,
  output logic [CONTEXT_W-1:0]    east_dispatch_context,
  output logic [SLOT_W-1:0]       east_dispatch_slot,
  output logic [STATE_W-1:0]      east_dispatch_start_state,

  output logic                    east_beat_valid,
  output logic [WALKER_W-1:0]     east_beat_walker,
  output logic [CONTEXT_W-1:0]    east_beat_context,
  output logic [BEAT_INDEX_W-1:0] east_beat_index,
  output logic [BEAT_W-1:0]       east_beat_data,
  output logic [BEAT_COUNT_W-1:0] east_beat_count,
  output logic                    east_beat_last,

  output logic                    east_config_valid,
  output logic                    east_config_write,
  output logic [ADDRESS_W-1:0]    east_config_address,
  output logic [DATA_W-1:0]       east_config_wdata,

  // East edge, westbound inputs
  input  logic                    east_beat_request_valid,
  input  logic [WALKER_W-1:0]     east_beat_request_walker,
  input  logic [CONTEXT_W-1:0]    east_beat_request_context,
  input  logic [SLOT_W-1:0]       east_beat_request_slot,
  input  logic [BEAT_INDEX_W-1:0] east_beat_request_index,

  input  logic                    east_result_valid,
  input  logic [WALKER_W-1:0]     east_result_walker,
  input  logic [CONTEXT_W-1:0]    east_result_context,
  input  logic [SLOT_W-1:0]       east_result_slot,
  input  logic [ACCEPT_W-1:0]     east_result_accept,

  input  logic                    east_config_response_valid,
  input  logic [DATA_W-1:0]       east_config_response_rdata,

  // Messages for this walker
  output logic                    local_dispatch_valid,
  output logic [CONTEXT_W-1:0]    local_dispatch_context,
  output logic [SLOT_W-1:0]       local_dispatch_slot,
  output logic [STATE_W-1:0]      local_dispatch_start_state,

  output logic                    local_beat_valid,
  output logic [CONTEXT_W-1:0]    local_beat_context,
  output logic [BEAT_INDEX_W-1:0] local_beat_index,
  output logic [BEAT_W-1:0]       local_beat_data,
  output logic [BEAT_COUNT_W-1:0] local_beat_count,
  output logic                    local_beat_last,

  output logic                    local_config_valid,
  output logic                    local_config_write,
  output logic [11:0]             local_config_offset,
  output logic [DATA_W-1:0]       local_config_wdata,

  // Own westbound messages
  input  logic                    own_request_valid,
  input  logic [CONTEXT_W-1:0]    own_request_context,
  input  logic [SLOT_W-1:0]       own_request_slot,
  input  logic [BEAT_INDEX_W-1:0] own_request_index,
  output logic                    own_request_taken,

  input  logic                    own_result_valid,
  input  logic [CONTEXT_W-1:0]    own_result_context,
  input  logic [SLOT_W-1:0]       own_result_slot,
  input  logic [ACCEPT_W-1:0]     own_result_accept,
  output logic                    own_result_taken,

  input  logic                    own_response_valid,
  input  logic [DATA_W-1:0]       own_response_rdata,
  output logic                    own_response_taken
);

  // Own or through, decided on the way into the register
  logic [3:0] own_region;
  logic       dispatch_mine;
  logic       beat_mine;
  logic       config_mine;
  logic       config_through;

  assign own_region = REGION_WALKER0 + 4'(walker_id);
  assign dispatch_mine = west_dispatch_walker == walker_id;
  assign beat_mine = west_beat_walker == walker_id;
  assign config_mine = west_config_address[15:12] == own_region
                    || west_config_address[15:12] == REGION_ALL_WALKERS;
  assign config_through = west_config_address[15:12] != own_region;

  // Eastbound registers
  logic dispatch_clk;
  logic beat_clk;
  logic config_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_dispatch_valid <= 1'b0;
      east_dispatch_valid <= 1'b0;
      local_beat_valid <= 1'b0;
      east_beat_valid <= 1'b0;
      local_config_valid <= 1'b0;
      east_config_valid <= 1'b0;
    end else begin
      local_dispatch_valid <= west_dispatch_valid & dispatch_mine;
      east_dispatch_valid <= west_dispatch_valid & ~dispatch_mine;
      local_beat_valid <= west_beat_valid & beat_mine;
      east_beat_valid <= west_beat_valid & ~beat_mine;
      local_config_valid <= west_config_valid & config_mine;
      east_config_valid <= west_config_valid & config_through;
    end
  end

  clock_gate u_dispatch_gate (
    .clk        (clk),
    .enable     (west_dispatch_valid),
    .test_enable(scan_en),
    .gated_clk  (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    east_dispatch_walker <= west_dispatch_walker;
    east_dispatch_context <= west_dispatch_context;
    east_dispatch_slot <= west_dispatch_slot;
    east_dispatch_start_state <= west_dispatch_start_state;
  end

  assign local_dispatch_context = east_dispatch_context;
  assign local_dispatch_slot = east_dispatch_slot;
  assign local_dispatch_start_state = east_dispatch_start_state;

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (west_beat_valid),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    east_beat_walker <= west_beat_walker;
    east_beat_context <= west_beat_context;
    east_beat_index <= west_beat_index;
    east_beat_data <= west_beat_data;
    east_beat_count <= west_beat_count;
    east_beat_last <= west_beat_last;
  end

  assign local_beat_context = east_beat_context;
  assign local_beat_index = east_beat_index;
  assign local_beat_data = east_beat_data;
  assign local_beat_count = east_beat_count;
  assign local_beat_last = east_beat_last;

  // The request fields stay in this register until the next request,
  // because the bus carries one request at a time.
  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (west_config_valid),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    east_config_write <= west_config_write;
    east_config_address <= west_config_address;
    east_config_wdata <= west_config_wdata;
  end

  assign local_config_write = east_config_write;
  assign local_config_offset = east_config_address[11:0];
  assign local_config_wdata = east_config_wdata;

  // West merges, through traffic first
  logic request_send;
  logic result_send;
  logic response_send;
  logic request_clk;
  logic result_clk;
  logic response_clk;

  assign own_request_taken = own_request_valid & ~east_beat_request_valid;
  assign own_result_taken = own_result_valid & ~east_result_valid;
  assign own_response_taken = own_response_valid & ~east_config_response_valid;

  assign request_send = east_beat_request_valid | own_request_valid;
  assign result_send = east_result_valid | own_result_valid;
  assign response_send = east_config_response_valid | own_response_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_beat_request_valid <= 1'b0;
      west_result_valid <= 1'b0;
      west_config_response_valid <= 1'b0;
    end else begin
      west_beat_request_valid <= request_send;
      west_result_valid <= result_send;
      west_config_response_valid <= response_send;
    end
  end

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_send),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (east_beat_request_valid) begin
      west_beat_request_walker <= east_beat_request_walker;
      west_beat_request_context <= east_beat_request_context;
      west_beat_request_slot <= east_beat_request_slot;
      west_beat_request_index <= east_beat_request_index;
    end else begin
      west_beat_request_walker <= walker_id;
      west_beat_request_context <= own_request_context;
      west_beat_request_slot <= own_request_slot;
      west_beat_request_index <= own_request_index;
    end
  end

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_send),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (east_result_valid) begin
      west_result_walker <= east_result_walker;
      west_result_context <= east_result_context;
      west_result_slot <= east_result_slot;
      west_result_accept <= east_result_accept;
    end else begin
      west_result_walker <= walker_id;
      west_result_context <= own_result_context;
      west_result_slot <= own_result_slot;
      west_result_accept <= own_result_accept;
    end
  end

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_send),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (east_config_response_valid)
      west_config_response_rdata <= east_config_response_rdata;
    else
      west_config_response_rdata <= own_response_rdata;
  end

endmodule
