// Core side of the register block. A request is taken when its synchronized
// request line rises, and is answered here (the top's region, unused regions,
// reads of region 0x6) or sent on the configuration bus, where we wait for one
// response, or four for a write to all walkers. After a core reset the request
// line must be seen low before a request is taken, so a request that was open
// across the reset is never carried out twice.
module top_config_master
  import dfa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Link from the register port side, on reg_clk
  input  logic                 link_request,
  input  logic                 link_write,
  input  logic [ADDRESS_W-1:0] link_address,
  input  logic [DATA_W-1:0]    link_wdata,
  output logic                 link_acknowledge,
  output logic [DATA_W-1:0]    link_rdata,

  // Configuration bus
  output logic                 front_config_valid,
  output logic                 walker_config_valid,
  output logic                 config_write,
  output logic [ADDRESS_W-1:0] config_address,
  output logic [DATA_W-1:0]    config_wdata,
  input  logic                 front_response_valid,
  input  logic [DATA_W-1:0]    front_response_rdata,
  input  logic                 walker_response_valid,
  input  logic [DATA_W-1:0]    walker_response_rdata,

  // Top registers
  output logic                 flush_request,
  input  logic                 flush_busy,
  input  logic                 sweep_busy,
  input  logic                 hit_event,
  input  logic                 miss_event,
  input  logic                 drop_event
);

  localparam logic [DATA_W-1:0] ID_VALUE = 32'h0DFA_0001;
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CONTROL = 12'h001;
  localparam logic [11:0] OFFSET_STATUS = 12'h002;
  localparam logic [11:0] OFFSET_HIT_COUNT = 12'h003;
  localparam logic [11:0] OFFSET_MISS_COUNT = 12'h004;
  localparam logic [11:0] OFFSET_FILL_DROPS = 12'h005;
  localparam logic [11:0] OFFSET_CONFIG = 12'h006;
  localparam int RESPONSE_W = $clog2(WALKERS + 1);
  localparam logic [3:0] REGION_WALKER_END = REGION_WALKER0 + 4'(WALKERS);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  core_state_t state;

  logic request_sync;
  logic armed;
  logic [RESPONSE_W-1:0] responses_left;

  sync_cell u_request_sync (
    .clk     (clk),
    .data_in (link_request),
    .data_out(request_sync)
  );

  // Capture, qualified by the synchronized request
  logic capture;
  assign capture = (state == CORE_IDLE) && armed && request_sync;

  always_ff @(posedge clk) begin
    if (capture) begin
      config_write <= link_write;
      config_address <= link_address;
      config_wdata <= link_wdata;
    end
  end

  // Decode
  logic [3:0] region;
  logic [11:0] offset;
  logic region_top;
  logic region_front;
  logic region_walker;
  logic region_all;
  logic top_write;

  assign region = config_address[ADDRESS_W-1:12];
  assign offset = config_address[11:0];
  assign region_top = (region == REGION_TOP);
  assign region_front = (region == REGION_FRONT);
  assign region_walker = (region >= REGION_WALKER0) && (region < REGION_WALKER_END);
  assign region_all = (region == REGION_ALL_WALKERS) && config_write;
  assign top_write = (state == CORE_EXECUTE) && region_top && config_write;

  // Counters
  logic [DATA_W-1:0] hit_count;
  logic [DATA_W-1:0] miss_count;
  logic [DATA_W-1:0] drop_count;

  top_counter u_hit_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .increment(hit_event),
    .clear    (top_write && offset == OFFSET_HIT_COUNT),
    .count    (hit_count)
  );

  top_counter u_miss_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .increment(miss_event),
    .clear    (top_write && offset == OFFSET_MISS_COUNT),
    .count    (miss_count)
  );

  top_counter u_drop_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .increment(drop_event),
    .clear    (top_write && offset == OFFSET_FILL_DROPS),
    .count    (drop_count)
  );

  // Top register reads
  logic [DATA_W-1:0] top_rdata;

  always_comb begin
    case (offset)
      OFFSET_ID:         top_rdata = ID_VALUE;
      OFFSET_STATUS:     top_rdata = {29'b0, sweep_busy, 1'b0, flush_busy};
      OFFSET_HIT_COUNT:  top_rdata = hit_count;
      OFFSET_MISS_COUNT: top_rdata = miss_count;
      OFFSET_FILL_DROPS: top_rdata = drop_count;
      OFFSET_CONFIG:     top_rdata = {24'b0, 4'(WALKERS), 4'(CONTEXTS)};
      default:           top_rdata = '0;
    endcase
  end

  // Responses, registered at the partition boundary
  logic front_response;
  logic walker_response;
  logic [DATA_W-1:0] front_rdata;
  logic [DATA_W-1:0] walker_rdata;
  logic response;
  logic [DATA_W-1:0] response_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_response <= 1'b0;
      walker_response <= 1'b0;
    end else begin
      front_response <= front_response_valid;
      walker_response <= walker_response_valid;
    end
  end

  always_ff @(posedge clk) begin
    front_rdata <= front_response_rdata;
    walker_rdata <= walker_response_rdata;
  end

  assign response = front_response || walker_response;
  assign response_rdata = front_response ? front_rdata : walker_rdata;

  // Request sequence

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CORE_IDLE;
      armed <= 1'b0;
      link_acknowledge <= 1'b0;
      front_config_valid <= 1'b0;
      walker_config_valid <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      front_config_valid <= 1'b0;
      walker_config_valid <= 1'b0;
      flush_request <= 1'b0;
      if (!request_sync) begin
        armed <= 1'b1;
      end
      case (state)
        CORE_IDLE: begin
          if (capture) begin
            state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          if (region_front) begin
            front_config_valid <= 1'b1;
            state <= CORE_WAIT;
          end else if (region_walker || region_all) begin
            walker_config_valid <= 1'b1;
            state <= CORE_WAIT;
          end else begin
            if (top_write && offset == OFFSET_CONTROL) begin
              flush_request <= config_wdata[0];
            end
            state <= CORE_ACK;
            link_acknowledge <= 1'b1;
          end
        end
        CORE_WAIT: begin
          if (response && responses_left == 1) begin
            state <= CORE_ACK;
            link_acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= CORE_IDLE;
            link_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Responses still due and read data. The read data holds until the next
  // request, because the register side samples it after the acknowledge has
  // crossed.
  always_ff @(posedge clk) begin
    if (state == CORE_EXECUTE) begin
      responses_left <= region_all ? RESPONSE_W'(WALKERS) : RESPONSE_W'(1);
    end else if (state == CORE_WAIT && response) begin
      responses_left <= responses_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CORE_EXECUTE) begin
      link_rdata <= (region_top && !config_write) ? top_rdata : '0;
    end else if (state == CORE_WAIT && response) begin
      link_rdata <= response_rdata;
    end
  end

endmodule
