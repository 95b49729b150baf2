// Class map of one walker: a 256x32 SRAM of one-hot class words, read ahead
// for each context's current byte. A context reads its next byte's word in the
// cycle after its byte step issues, or at the latest when the step commits,
// which still brings the word back within its loop. A beat that arrives at a
// context without a word is read straight from the link. Other contexts are
// picked a cycle ahead, and they and register accesses go ahead of every
// other read after four cycles of waiting.
module walker_class_map
  import dfa_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  // Contexts
  input  logic [CONTEXTS-1:0]         class_waiting,
  input  logic [CONTEXTS-1:0][7:0]    class_byte,
  input  logic [CONTEXTS-1:0]         class_follow,
  input  logic [CONTEXTS-1:0]         class_early,
  input  logic [CONTEXTS-1:0][7:0]    follow_byte,
  input  logic [CONTEXTS-1:0]         class_arrival,
  input  logic [7:0]                  arrival_byte,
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
  logic                grant_config;
  logic                grant_follow;
  logic                grant_arrival;
  logic                grant_other;
  logic                grant_early;

  // The other contexts' pick is made a cycle ahead and registered, so that
  // only the follows and the arrival are decided in the cycle. A
  // picked context keeps needing the same word until it is granted, because
  // only its own grant or a commit of its own step changes that, and a
  // context that needs a word has no step in flight.
  logic                other_valid;
  logic [CONTEXTS-1:0] other_pick;
  logic [CONTEXTS-1:0] other_request;
  logic [CONTEXTS-1:0] other_next;

  assign config_aged = config_wait == 3'(AGED);
  assign other_aged = other_wait == 3'(AGED);

  // Aged config, aged other, follow at commit, arrival, other, early follow,
  // config. The follows and the arrival come from registers too, but they
  // are decided last, so they only drive the final address mux.
  logic aged;
  logic follow_any;
  logic arrival_any;
  logic early_any;
  logic other_first;
  logic config_first;

  assign aged = (config_pending && config_aged) || (other_valid && other_aged);
  assign follow_any = |class_follow;
  assign arrival_any = |class_arrival;
  assign early_any = |class_early;
  assign config_first = config_pending && (config_aged || !other_valid);
  assign other_first = other_valid && !(config_pending && config_aged);

  assign grant_follow = follow_any && !aged;
  assign grant_arrival = arrival_any && !aged && !follow_any;
  assign grant_other = other_first && (other_aged || (!follow_any && !arrival_any));
  assign grant_early = early_any && !aged && !follow_any && !arrival_any && !other_valid;
  assign grant_config = config_first && (config_aged || (!follow_any && !arrival_any && !early_any));

  assign class_granted = (class_follow & {CONTEXTS{grant_follow}})
                       | (class_early & {CONTEXTS{grant_early}})
                       | (class_arrival & {CONTEXTS{grant_arrival}})
                       | (other_pick & {CONTEXTS{grant_other}});

  // Next pick, leaving out the one picked already. A committed context does
  // not wait yet, as its class word is still valid in that cycle.
  assign other_request = class_waiting & ~(other_pick & {CONTEXTS{other_valid}});

  walker_round_robin #(
    .WIDTH(CONTEXTS)
  ) u_arbiter (
    .clk    (clk),
    .reset_n(reset_n),
    .request(other_request),
    .advance(!other_valid || grant_other),
    .grant  (other_next)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      other_valid <= 1'b0;
    else if (!other_valid || grant_other)
      other_valid <= |other_request;
  end

  always_ff @(posedge clk) begin
    if (!other_valid || grant_other)
      other_pick <= other_next;
  end

  // SRAM port
  logic [7:0] follow_address;
  logic [7:0] other_address;
  logic       enable;
  logic       write;
  logic [7:0] address;

  // The follow at commit goes before an early follow of another context
  logic [CONTEXTS-1:0] follow_pick;

  assign follow_pick = follow_any ? class_follow : class_early;

  always_comb begin
    follow_address = '0;
    other_address = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      follow_address = follow_address | ({8{follow_pick[c]}} & follow_byte[c]);
      other_address = other_address | ({8{other_pick[c]}} & class_byte[c]);
    end
  end

  assign enable = grant_config | grant_follow | grant_arrival | grant_other | grant_early;
  assign write = grant_config & config_write;

  always_comb begin
    if (grant_follow || grant_early)
      address = follow_address;
    else if (grant_arrival)
      address = arrival_byte;
    else if (grant_config)
      address = config_byte;
    else
      address = other_address;
  end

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

      if (grant_other || !other_valid)
        other_wait <= 3'd0;
      else if (!other_aged)
        other_wait <= other_wait + 3'd1;
    end
  end

endmodule
