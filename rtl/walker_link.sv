// Chain link of one walker. Every chain input is registered at its edge.
// Eastbound messages for this walker are handed inward and the rest leave on
// the east edge one register later. Westbound messages from the east always
// go first at the west merge, and the walker's own wait until a free cycle.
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

  // West input registers
  logic                    dispatch_in_valid;
  logic [WALKER_W-1:0]     dispatch_in_walker;
  logic [CONTEXT_W-1:0]    dispatch_in_context;
  logic [SLOT_W-1:0]       dispatch_in_slot;
  logic [STATE_W-1:0]      dispatch_in_start_state;

  logic                    beat_in_valid;
  logic [WALKER_W-1:0]     beat_in_walker;
  logic [CONTEXT_W-1:0]    beat_in_context;
  logic [BEAT_INDEX_W-1:0] beat_in_index;
  logic [BEAT_W-1:0]       beat_in_data;
  logic [BEAT_COUNT_W-1:0] beat_in_count;
  logic                    beat_in_last;

  logic                    config_in_valid;
  logic                    config_in_write;
  logic [ADDRESS_W-1:0]    config_in_address;
  logic [DATA_W-1:0]       config_in_wdata;

  logic dispatch_in_clk;
  logic beat_in_clk;
  logic config_in_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_in_valid <= 1'b0;
      beat_in_valid <= 1'b0;
      config_in_valid <= 1'b0;
    end else begin
      dispatch_in_valid <= west_dispatch_valid;
      beat_in_valid <= west_beat_valid;
      config_in_valid <= west_config_valid;
    end
  end

  clock_gate u_dispatch_in_gate (
    .clk        (clk),
    .enable     (west_dispatch_valid),
    .test_enable(scan_en),
    .gated_clk  (dispatch_in_clk)
  );

  always_ff @(posedge dispatch_in_clk) begin
    dispatch_in_walker <= west_dispatch_walker;
    dispatch_in_context <= west_dispatch_context;
    dispatch_in_slot <= west_dispatch_slot;
    dispatch_in_start_state <= west_dispatch_start_state;
  end

  clock_gate u_beat_in_gate (
    .clk        (clk),
    .enable     (west_beat_valid),
    .test_enable(scan_en),
    .gated_clk  (beat_in_clk)
  );

  always_ff @(posedge beat_in_clk) begin
    beat_in_walker <= west_beat_walker;
    beat_in_context <= west_beat_context;
    beat_in_index <= west_beat_index;
    beat_in_data <= west_beat_data;
    beat_in_count <= west_beat_count;
    beat_in_last <= west_beat_last;
  end

  // The request fields stay in this register until the next request,
  // because the bus carries one request at a time.
  clock_gate u_config_in_gate (
    .clk        (clk),
    .enable     (west_config_valid),
    .test_enable(scan_en),
    .gated_clk  (config_in_clk)
  );

  always_ff @(posedge config_in_clk) begin
    config_in_write <= west_config_write;
    config_in_address <= west_config_address;
    config_in_wdata <= west_config_wdata;
  end

  // Own or through
  logic [3:0] own_region;
  logic       dispatch_mine;
  logic       beat_mine;
  logic       config_mine;
  logic       config_through;

  assign own_region = REGION_WALKER0 + 4'(walker_id);
  assign dispatch_mine = dispatch_in_walker == walker_id;
  assign beat_mine = beat_in_walker == walker_id;
  assign config_mine = config_in_address[15:12] == own_region
                    || config_in_address[15:12] == REGION_ALL_WALKERS;
  assign config_through = config_in_address[15:12] != own_region;

  assign local_dispatch_valid = dispatch_in_valid & dispatch_mine;
  assign local_dispatch_context = dispatch_in_context;
  assign local_dispatch_slot = dispatch_in_slot;
  assign local_dispatch_start_state = dispatch_in_start_state;

  assign local_beat_valid = beat_in_valid & beat_mine;
  assign local_beat_context = beat_in_context;
  assign local_beat_index = beat_in_index;
  assign local_beat_data = beat_in_data;
  assign local_beat_count = beat_in_count;
  assign local_beat_last = beat_in_last;

  assign local_config_valid = config_in_valid & config_mine;
  assign local_config_write = config_in_write;
  assign local_config_offset = config_in_address[11:0];
  assign local_config_wdata = config_in_wdata;

  // East output registers
  logic dispatch_forward;
  logic beat_forward;
  logic config_forward;
  logic dispatch_out_clk;
  logic beat_out_clk;
  logic config_out_clk;

  assign dispatch_forward = dispatch_in_valid & ~dispatch_mine;
  assign beat_forward = beat_in_valid & ~beat_mine;
  assign config_forward = config_in_valid & config_through;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_dispatch_valid <= 1'b0;
      east_beat_valid <= 1'b0;
      east_config_valid <= 1'b0;
    end else begin
      east_dispatch_valid <= dispatch_forward;
      east_beat_valid <= beat_forward;
      east_config_valid <= config_forward;
    end
  end

  clock_gate u_dispatch_out_gate (
    .clk        (clk),
    .enable     (dispatch_forward),
    .test_enable(scan_en),
    .gated_clk  (dispatch_out_clk)
  );

  always_ff @(posedge dispatch_out_clk) begin
    east_dispatch_walker <= dispatch_in_walker;
    east_dispatch_context <= dispatch_in_context;
    east_dispatch_slot <= dispatch_in_slot;
    east_dispatch_start_state <= dispatch_in_start_state;
  end

  clock_gate u_beat_out_gate (
    .clk        (clk),
    .enable     (beat_forward),
    .test_enable(scan_en),
    .gated_clk  (beat_out_clk)
  );

  always_ff @(posedge beat_out_clk) begin
    east_beat_walker <= beat_in_walker;
    east_beat_context <= beat_in_context;
    east_beat_index <= beat_in_index;
    east_beat_data <= beat_in_data;
    east_beat_count <= beat_in_count;
    east_beat_last <= beat_in_last;
  end

  clock_gate u_config_out_gate (
    .clk        (clk),
    .enable     (config_forward),
    .test_enable(scan_en),
    .gated_clk  (config_out_clk)
  );

  always_ff @(posedge config_out_clk) begin
    east_config_write <= config_in_write;
    east_config_address <= config_in_address;
    east_config_wdata <= config_in_wdata;
  end

  // East input registers
  logic                    request_in_valid;
  logic [WALKER_W-1:0]     request_in_walker;
  logic [CONTEXT_W-1:0]    request_in_context;
  logic [SLOT_W-1:0]       request_in_slot;
  logic [BEAT_INDEX_W-1:0] request_in_index;

  logic                    result_in_valid;
  logic [WALKER_W-1:0]     result_in_walker;
  logic [CONTEXT_W-1:0]    result_in_context;
  logic [SLOT_W-1:0]       result_in_slot;
  logic [ACCEPT_W-1:0]     result_in_accept;

  logic                    response_in_valid;
  logic [DATA_W-1:0]       response_in_rdata;

  logic request_in_clk;
  logic result_in_clk;
  logic response_in_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_in_valid <= 1'b0;
      result_in_valid <= 1'b0;
      response_in_valid <= 1'b0;
    end else begin
      request_in_valid <= east_beat_request_valid;
      result_in_valid <= east_result_valid;
      response_in_valid <= east_config_response_valid;
    end
  end

  clock_gate u_request_in_gate (
    .clk        (clk),
    .enable     (east_beat_request_valid),
    .test_enable(scan_en),
    .gated_clk  (request_in_clk)
  );

  always_ff @(posedge request_in_clk) begin
    request_in_walker <= east_beat_request_walker;
    request_in_context <= east_beat_request_context;
    request_in_slot <= east_beat_request_slot;
    request_in_index <= east_beat_request_index;
  end

  clock_gate u_result_in_gate (
    .clk        (clk),
    .enable     (east_result_valid),
    .test_enable(scan_en),
    .gated_clk  (result_in_clk)
  );

  always_ff @(posedge result_in_clk) begin
    result_in_walker <= east_result_walker;
    result_in_context <= east_result_context;
    result_in_slot <= east_result_slot;
    result_in_accept <= east_result_accept;
  end

  clock_gate u_response_in_gate (
    .clk        (clk),
    .enable     (east_config_response_valid),
    .test_enable(scan_en),
    .gated_clk  (response_in_clk)
  );

  always_ff @(posedge response_in_clk) begin
    response_in_rdata <= east_config_response_rdata;
  end

  // West merges, through traffic first
  logic request_send;
  logic result_send;
  logic response_send;
  logic request_out_clk;
  logic result_out_clk;
  logic response_out_clk;

  assign own_request_taken = own_request_valid & ~request_in_valid;
  assign own_result_taken = own_result_valid & ~result_in_valid;
  assign own_response_taken = own_response_valid & ~response_in_valid;

  assign request_send = request_in_valid | own_request_valid;
  assign result_send = result_in_valid | own_result_valid;
  assign response_send = response_in_valid | own_response_valid;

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

  clock_gate u_request_out_gate (
    .clk        (clk),
    .enable     (request_send),
    .test_enable(scan_en),
    .gated_clk  (request_out_clk)
  );

  always_ff @(posedge request_out_clk) begin
    if (request_in_valid) begin
      west_beat_request_walker <= request_in_walker;
      west_beat_request_context <= request_in_context;
      west_beat_request_slot <= request_in_slot;
      west_beat_request_index <= request_in_index;
    end else begin
      west_beat_request_walker <= walker_id;
      west_beat_request_context <= own_request_context;
      west_beat_request_slot <= own_request_slot;
      west_beat_request_index <= own_request_index;
    end
  end

  clock_gate u_result_out_gate (
    .clk        (clk),
    .enable     (result_send),
    .test_enable(scan_en),
    .gated_clk  (result_out_clk)
  );

  always_ff @(posedge result_out_clk) begin
    if (result_in_valid) begin
      west_result_walker <= result_in_walker;
      west_result_context <= result_in_context;
      west_result_slot <= result_in_slot;
      west_result_accept <= result_in_accept;
    end else begin
      west_result_walker <= walker_id;
      west_result_context <= own_result_context;
      west_result_slot <= own_result_slot;
      west_result_accept <= own_result_accept;
    end
  end

  clock_gate u_response_out_gate (
    .clk        (clk),
    .enable     (response_send),
    .test_enable(scan_en),
    .gated_clk  (response_out_clk)
  );

  always_ff @(posedge response_out_clk) begin
    if (response_in_valid)
      west_config_response_rdata <= response_in_rdata;
    else
      west_config_response_rdata <= own_response_rdata;
  end

endmodule
