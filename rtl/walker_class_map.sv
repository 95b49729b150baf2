// Class map of one walker: a 256x32 SRAM of one-hot class words, read ahead
// for each context's current byte. The context whose byte step has just gone
// to the banks reads first, so its class word is back within its loop. Other
// contexts and register accesses go ahead of it after four cycles of waiting.
module walker_class_map
  import dfa_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  // Contexts
  input  logic [CONTEXTS-1:0]         class_needed,
  input  logic [CONTEXTS-1:0][7:0]    class_byte,
  input  logic [CONTEXTS-1:0]         step_follow,
  output logic [CONTEXTS-1:0]         class_granted,
  output logic [CONTEXTS-1:0]         class_load,
  output logic [CLASSES-1:0]          class_data,

  // Register port: CLASS[b]
  input  logic                        config_start,
  input  logic                        config_write,
  input  logic [7:0]                  config_byte,
  input  logic [DATA_W-1:0]           config_wdata,
  output logic                        config_done,
  output logic                        config_read
);

  localparam int AGED = 4;

  logic                config_pending;
  logic [2:0]          config_wait;
  logic [2:0]          other_wait;
  logic                config_aged;
  logic                other_aged;
  logic [CONTEXTS-1:0] follow_request;
  logic [CONTEXTS-1:0] other_request;
  logic [CONTEXTS-1:0] other_grant;
  logic                grant_config;
  logic                grant_follow;
  logic                grant_other;

  assign config_aged = config_wait == 3'(AGED);
  assign other_aged = other_wait == 3'(AGED);
  assign follow_request = class_needed & step_follow;
  assign other_request = class_needed & ~step_follow;

  walker_round_robin #(
    .WIDTH(CONTEXTS)
  ) u_arbiter (
    .clk    (clk),
    .reset_n(reset_n),
    .request(other_request),
    .advance(grant_other),
    .grant  (other_grant)
  );

  // Aged config, aged other, follow, other, config
  always_comb begin
    grant_config = 1'b0;
    grant_follow = 1'b0;
    grant_other = 1'b0;
    if (config_pending && config_aged)
      grant_config = 1'b1;
    else if ((|other_request) && other_aged)
      grant_other = 1'b1;
    else if (|follow_request)
      grant_follow = 1'b1;
    else if (|other_request)
      grant_other = 1'b1;
    else if (config_pending)
      grant_config = 1'b1;
  end

  assign class_granted = (follow_request & {CONTEXTS{grant_follow}})
                       | (other_grant & {CONTEXTS{grant_other}});

  // SRAM port
  logic [7:0] context_byte;
  logic       enable;
  logic       write;
  logic [7:0] address;

  always_comb begin
    context_byte = '0;
    for (int c = 0; c < CONTEXTS; c++)
      context_byte = context_byte | ({8{class_granted[c]}} & class_byte[c]);
  end

  assign enable = grant_config | grant_follow | grant_other;
  assign write = grant_config & config_write;
  assign address = grant_config ? config_byte : context_byte;

  sram_256x32 u_sram (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(config_wdata),
    .read_data (class_data)
  );

  // Requests in flight. A register read is done in the cycle its word is
  // on the SRAM output, and the response register takes it from there.
  logic config_written;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      class_load <= '0;
      config_written <= 1'b0;
    end else begin
      class_load <= class_granted;
      config_written <= grant_config & config_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      config_read <= 1'b0;
    else
      config_read <= grant_config & ~config_write;
  end

  assign config_done = config_written | config_read;

  // Waiting
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_pending <= 1'b0;
      config_wait <= 3'd0;
      other_wait <= 3'd0;
    end else begin
      if (config_start)
        config_pending <= 1'b1;
      else if (grant_config)
        config_pending <= 1'b0;

      if (config_start || grant_config)
        config_wait <= 3'd0;
      else if (config_pending && !config_aged)
        config_wait <= config_wait + 3'd1;

      if (grant_other || !(|other_request))
        other_wait <= 3'd0;
      else if (!other_aged)
        other_wait <= other_wait + 3'd1;
    end
  end

endmodule
