// Register port side of the register block, on reg_clk. A request is copied
// into hold registers and handed to the core by a four-phase handshake on
// link_request and link_acknowledge. The host side follows reg_rst_n and the
// link follows the core reset seen through its synchronizer, so a reg_clk
// reset lets a request already in the core finish. A started request that
// either reset takes away is answered with 0 and REQUEST_LOST once the link is
// idle and the core is running.
module top_register_block
  import dfa_pkg::*;
(
  input  logic                 reg_clk,
  input  logic                 register_rst_n,
  input  logic                 core_running,

  // Register port
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [ADDRESS_W-1:0] reg_address,
  input  logic [DATA_W-1:0]    reg_wdata,
  output logic                 reg_ack,
  output logic [DATA_W-1:0]    reg_rdata,

  // Link to the core side
  output logic                 link_request,
  output logic                 link_write,
  output logic [ADDRESS_W-1:0] link_address,
  output logic [DATA_W-1:0]    link_wdata,
  input  logic                 link_acknowledge,
  input  logic [DATA_W-1:0]    link_rdata
);

  localparam logic [ADDRESS_W-1:0] STATUS_ADDRESS = {REGION_TOP, 12'h002};

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_LOST,
    HOST_ACK
  } host_state_t;

  host_state_t host_state;

  logic acknowledge_sync;
  logic link_idle;
  logic link_done;
  logic start;
  logic answer;
  logic answer_lost;
  logic status_access;
  logic request_lost;

  sync_cell u_acknowledge_sync (
    .clk     (reg_clk),
    .data_in (link_acknowledge),
    .data_out(acknowledge_sync)
  );

  assign link_idle = !link_request && !acknowledge_sync && core_running;
  assign link_done = link_request && acknowledge_sync;
  assign start = register_rst_n && (host_state == HOST_IDLE) && reg_req && link_idle;
  assign answer = (host_state == HOST_WAIT) && core_running && link_done;
  assign answer_lost = (host_state == HOST_LOST) && link_idle;
  assign status_access = (link_address == STATUS_ADDRESS);

  // Host side. A started request that the host still holds across a reset is
  // answered as lost once the link is idle, because the core may have carried
  // it out already and must not be asked again. One already answered waits in
  // HOST_ACK for reg_req to fall.
  always_ff @(posedge reg_clk) begin
    if (!register_rst_n) begin
      if (!reg_req || host_state == HOST_IDLE) begin
        host_state <= HOST_IDLE;
      end else if (host_state != HOST_ACK) begin
        host_state <= HOST_LOST;
      end
      reg_ack <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (start) begin
            host_state <= HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          if (!core_running) begin
            host_state <= HOST_LOST;
          end else if (link_done) begin
            host_state <= HOST_ACK;
            reg_ack <= 1'b1;
          end
        end
        HOST_LOST: begin
          if (answer_lost) begin
            host_state <= HOST_ACK;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!reg_req) begin
            host_state <= HOST_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST_LOST lives here, so the core reset that loses a request leaves
  // it set. The core answers STATUS with bit 1 at 0 and we merge it in.
  always_ff @(posedge reg_clk) begin
    if (!register_rst_n) begin
      request_lost <= 1'b0;
    end else if (answer_lost) begin
      request_lost <= 1'b1;
    end else if (answer && link_write && status_access && link_wdata[1]) begin
      request_lost <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (answer) begin
      reg_rdata <= link_rdata | {30'b0, request_lost && !link_write && status_access, 1'b0};
    end else if (answer_lost) begin
      reg_rdata <= '0;
    end
  end

  // Hold registers, stable while link_request is high
  always_ff @(posedge reg_clk) begin
    if (start) begin
      link_write <= reg_write;
      link_address <= reg_address;
      link_wdata <= reg_wdata;
    end
  end

  // Link, cleared by the core reset
  always_ff @(posedge reg_clk) begin
    if (!core_running) begin
      link_request <= 1'b0;
    end else if (start) begin
      link_request <= 1'b1;
    end else if (link_done) begin
      link_request <= 1'b0;
    end
  end

endmodule
