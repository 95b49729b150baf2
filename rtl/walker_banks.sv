// The four state banks, their port priority and the record registers of each
// bank pair. A byte step reads its first record from the next-state register,
// and each continuation pointer goes from the SRAM output straight to the next
// bank's address in the same cycle. While a byte-step continuation is live
// every other byte step's first read is cancelled, so one chain is live at a
// time and it never waits. Start fetches and register accesses share one slow
// request register, which takes any bank the byte steps leave free, and after
// four cycles of waiting also a bank that a new byte step wants. A slow read
// of the state that a byte step is reading shares that read. Each pair keeps
// its own step and slow record registers, and only the record that a tag names
// goes on to the contexts.
module walker_banks
  import dfa_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // Byte step from the next-state register
  input  logic                              step_valid,
  input  logic [CONTEXTS-1:0]               step_context,
  input  logic [STATE_W-1:0]                step_state,
  output logic [CONTEXTS-1:0]               step_committed,
  output logic [CONTEXTS-1:0]               step_cancelled,

  // Step record bus, from the register of the record's pair
  output logic                              record_valid,
  output logic [CONTEXTS-1:0]               record_context,
  output logic [DELTAS*(CLASS_W+STATE_W)-1:0] record_deltas,
  output logic [DELTAS-1:0]                 record_effective,
  output logic [ACCEPT_W-1:0]               record_accept,
  output logic                              record_done,
  output logic                              record_error,

  // Start fetches
  input  logic [CONTEXTS-1:0]               start_request,
  input  logic [CONTEXTS-1:0][STATE_W-1:0]  start_state,
  output logic [CONTEXTS-1:0]               start_taken,

  // Start record bus, from the slow record register of the record's pair
  output logic                              start_record_valid,
  output logic [CONTEXTS-1:0]               start_record_context,
  output logic [DELTAS*(CLASS_W+STATE_W)-1:0] start_record_deltas,
  output logic [DELTAS-1:0]                 start_record_effective,
  output logic [ACCEPT_W-1:0]               start_record_accept,
  output logic                              start_record_first,
  output logic                              start_record_done,
  output logic                              start_record_error,

  // Register port: COMMIT and FETCH
  input  logic                              config_start,
  input  logic                              config_write,
  input  logic [STATE_W-1:0]                config_state,
  input  logic [RECORD_W-1:0]               staging,
  output logic                              config_done,
  output logic                              fetch_load,
  output logic [RECORD_W-1:0]               fetch_data
);

  localparam int DELTA_BITS = DELTAS * (CLASS_W + STATE_W);
  localparam int COUNT_LSB = 60;
  localparam int ACCEPT_LSB = 64;
  localparam int POINTER_LSB = 88;
  localparam int CHAIN_BIT = 98;
  localparam int SLOW_BITS = CHAIN_BIT + 1;
  localparam int PAIRS = BANKS / 2;
  localparam int AGED = 4;

  logic [BANKS-1:0][RECORD_W-1:0] bank_data;

  // Read stage of the byte steps
  logic                rd_valid;
  logic [BANKS-1:0]    rd_bank;
  logic [BANKS-1:0]    rd_chain;
  logic [CONTEXTS-1:0] rd_context;
  logic [2:0]          rd_count;
  logic                rd_at_limit;
  logic                rd_first;

  // Slow request register
  logic                slow_valid;
  logic                slow_write;
  logic [STATE_W-1:0]  slow_state;
  logic                slow_start;
  logic [CONTEXTS-1:0] slow_context;
  logic [2:0]          slow_count;
  logic                slow_first;

  // Read stage of the slow port
  logic                slow_read_valid;
  logic [BANKS-1:0]    slow_read_bank;
  logic                slow_read_start;
  logic [CONTEXTS-1:0] slow_read_context;
  logic [2:0]          slow_read_count;
  logic                slow_read_first;

  // Early bank claims from registers
  logic [BANKS-1:0] step_bank;
  logic [BANKS-1:0] slow_bank;
  logic [BANKS-1:0] slow_here;

  for (genvar b = 0; b < BANKS; b++) begin : g_claim
    assign step_bank[b] = step_valid && step_state[9:8] == 2'(b);
    assign slow_bank[b] = slow_valid && slow_state[9:8] == 2'(b);
  end

  // A slow request that has waited four cycles takes its bank from a new
  // byte step, which is cancelled. Only a byte-step continuation still goes
  // ahead of it, and a chain ends within seven records, so its wait is bounded.
  // A slow read of the very state that a byte step reads takes the same bank
  // output, so it neither waits nor cancels the step. Many byte steps read
  // the start state, which makes this the common case of a start fetch.
  logic       slow_aged;
  logic       same_state;
  logic       step_blocked;
  logic [2:0] slow_wait;

  assign slow_aged = slow_wait == 3'(AGED);
  assign same_state = slow_valid && !slow_write && step_valid && slow_state == step_state;
  assign slow_here = slow_bank & (~step_bank | {BANKS{slow_aged}});
  assign step_blocked = slow_aged && !same_state && (|(slow_bank & step_bank));

  // Continuation from the SRAM output. This is the tightest path of the
  // walker: keep it to the chain-bit AND-OR, the bank decode and one mux.
  logic                continuation;
  logic [BANKS-1:0]    chain_hit;
  logic [STATE_W-1:0]  pointer;

  always_comb begin
    chain_hit = '0;
    pointer = '0;
    for (int s = 0; s < BANKS; s++) begin
      for (int b = 0; b < BANKS; b++)
        chain_hit[b] = chain_hit[b]
          | (rd_chain[s] & bank_data[s][CHAIN_BIT] & (bank_data[s][POINTER_LSB+9 -: 2] == 2'(b)));
      pointer = pointer | ({STATE_W{rd_bank[s]}} & bank_data[s][POINTER_LSB +: STATE_W]);
    end
  end

  // The same condition as any chain hit, taken straight from the chain bits
  // so that it skips the pointer's bank decode
  always_comb begin
    continuation = 1'b0;
    for (int s = 0; s < BANKS; s++)
      continuation = continuation | (rd_chain[s] & bank_data[s][CHAIN_BIT]);
  end

  // Bank ports
  logic [BANKS-1:0] slow_go;
  logic             slow_granted;
  logic             step_go;

  assign slow_go = (slow_here & ~chain_hit) | (slow_bank & step_bank & {BANKS{same_state && !continuation}});
  assign slow_granted = |slow_go;
  assign step_go = step_valid && !continuation && !step_blocked;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       enable;
    logic       write;
    logic [7:0] early_address;
    logic [7:0] address;

    assign early_address = slow_here[b] ? slow_state[7:0] : step_state[7:0];
    assign address = chain_hit[b] ? pointer[7:0] : early_address;
    assign enable = chain_hit[b] | slow_here[b] | (step_bank[b] & ~continuation);
    assign write = slow_go[b] & slow_write;

    sram_256x128 u_sram (
      .clk       (clk),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(staging),
      .read_data (bank_data[b])
    );
  end

  // The contexts see a step's outcome a cycle after its bank read, from
  // registers, which keeps the SRAM output away from their control logic.
  assign step_committed = rd_context & {CONTEXTS{rd_valid && rd_first}};

  always_ff @(posedge clk) begin
    if (!reset_n)
      step_cancelled <= '0;
    else
      step_cancelled <= step_context & {CONTEXTS{step_valid && !step_go}};
  end

  // Byte-step read stage
  logic             rd_valid_next;
  logic [BANKS-1:0] rd_bank_next;
  logic             rd_at_limit_next;

  assign rd_valid_next = continuation | step_go;
  assign rd_bank_next = chain_hit | (step_bank & {BANKS{step_go}});
  assign rd_at_limit_next = continuation && rd_count == 3'(MAX_CONTINUATIONS - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      rd_bank <= '0;
      rd_chain <= '0;
    end else begin
      rd_valid <= rd_valid_next;
      rd_bank <= rd_bank_next;
      rd_chain <= rd_bank_next & {BANKS{!rd_at_limit_next}};
    end
  end

  always_ff @(posedge clk) begin
    rd_at_limit <= rd_at_limit_next;
    rd_first <= !continuation;
    if (continuation) begin
      rd_count <= rd_count + 3'd1;
    end else begin
      rd_context <= step_context;
      rd_count <= 3'd0;
    end
  end

  // Delta filter on each bank's output, ahead of the pair registers
  logic [BANKS-1:0][DELTAS-1:0] bank_effective;

  for (genvar b = 0; b < BANKS; b++) begin : g_filter
    walker_delta_filter u_filter (
      .deltas   (bank_data[b][DELTA_BITS-1:0]),
      .count    (bank_data[b][COUNT_LSB +: 3]),
      .effective(bank_effective[b])
    );
  end

  // Record registers of each pair, beside its pin channel. Each loads only
  // from a read of its own pair, and keeps its record until the pair is next
  // read for it, so a write is taken from it only where the tag names it.
  logic [PAIRS-1:0][DELTA_BITS-1:0] pair_step_deltas;
  logic [PAIRS-1:0][DELTAS-1:0]     pair_step_effective;
  logic [PAIRS-1:0][ACCEPT_W-1:0]   pair_step_accept;
  logic [PAIRS-1:0][SLOW_BITS-1:0]  pair_slow_record;
  logic [PAIRS-1:0][DELTAS-1:0]     pair_slow_effective;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [1:0]           step_pick;
    logic [1:0]           slow_pick;
    logic [RECORD_W-1:0]  step_data;
    logic [DELTAS-1:0]    step_filtered;
    logic [RECORD_W-1:0]  slow_data;
    logic [DELTAS-1:0]    slow_filtered;
    logic                 step_clk;
    logic                 slow_clk;
    logic [DELTA_BITS-1:0] step_deltas;
    logic [DELTAS-1:0]    step_effective;
    logic [ACCEPT_W-1:0]  step_accept;
    logic [SLOW_BITS-1:0] slow_record;
    logic [DELTAS-1:0]    slow_effective;

    assign step_pick = rd_bank[2*p +: 2];
    assign slow_pick = slow_read_bank[2*p +: 2];

    // Pair select
    always_comb begin
      step_data = '0;
      step_filtered = '0;
      slow_data = '0;
      slow_filtered = '0;
      for (int k = 0; k < 2; k++) begin
        step_data = step_data | ({RECORD_W{step_pick[k]}} & bank_data[2*p+k]);
        step_filtered = step_filtered | ({DELTAS{step_pick[k]}} & bank_effective[2*p+k]);
        slow_data = slow_data | ({RECORD_W{slow_pick[k]}} & bank_data[2*p+k]);
        slow_filtered = slow_filtered | ({DELTAS{slow_pick[k]}} & bank_effective[2*p+k]);
      end
    end

    // Step record register
    clock_gate u_step_gate (
      .clk        (clk),
      .enable     (|step_pick),
      .test_enable(scan_en),
      .gated_clk  (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step_deltas <= step_data[DELTA_BITS-1:0];
      step_effective <= step_filtered;
      step_accept <= step_data[ACCEPT_LSB +: ACCEPT_W];
    end

    // Slow record register
    clock_gate u_slow_gate (
      .clk        (clk),
      .enable     (|slow_pick),
      .test_enable(scan_en),
      .gated_clk  (slow_clk)
    );

    always_ff @(posedge slow_clk) begin
      slow_record <= slow_data[SLOW_BITS-1:0];
      slow_effective <= slow_filtered;
    end

    assign pair_step_deltas[p] = step_deltas;
    assign pair_step_effective[p] = step_effective;
    assign pair_step_accept[p] = step_accept;
    assign pair_slow_record[p] = slow_record;
    assign pair_slow_effective[p] = slow_effective;
  end

  // Step record: valid, pair tag, context and flags, once for both pairs.
  // Done and error take the chain bits straight from the SRAM outputs.
  logic [PAIRS-1:0] record_tag;
  logic             record_chain;
  logic             record_clk;

  always_comb begin
    record_chain = 1'b0;
    for (int s = 0; s < BANKS; s++)
      record_chain = record_chain | (rd_bank[s] & bank_data[s][CHAIN_BIT]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      record_tag <= '0;
    end else begin
      record_valid <= rd_valid;
      for (int p = 0; p < PAIRS; p++)
        record_tag[p] <= |rd_bank[2*p +: 2];
    end
  end

  clock_gate u_record_gate (
    .clk        (clk),
    .enable     (rd_valid),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_context <= rd_context;
    record_done <= !record_chain || rd_at_limit;
    record_error <= record_chain && rd_at_limit;
  end

  // Step record bus
  always_comb begin
    record_deltas = '0;
    record_effective = '0;
    record_accept = '0;
    for (int p = 0; p < PAIRS; p++) begin
      record_deltas = record_deltas | ({DELTA_BITS{record_tag[p]}} & pair_step_deltas[p]);
      record_effective = record_effective | ({DELTAS{record_tag[p]}} & pair_step_effective[p]);
      record_accept = record_accept | ({ACCEPT_W{record_tag[p]}} & pair_step_accept[p]);
    end
  end

  // Slow port: the start chain's pointer and chain bit straight from the
  // SRAM outputs
  logic [STATE_W-1:0] slow_pointer;
  logic               slow_chain;
  logic               slow_continue;
  logic               slow_at_limit;
  logic               start_in_flight;

  always_comb begin
    slow_pointer = '0;
    slow_chain = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      slow_pointer = slow_pointer | ({STATE_W{slow_read_bank[b]}} & bank_data[b][POINTER_LSB +: STATE_W]);
      slow_chain = slow_chain | (slow_read_bank[b] & bank_data[b][CHAIN_BIT]);
    end
  end

  assign slow_at_limit = slow_read_count == 3'(MAX_CONTINUATIONS);
  assign start_in_flight = slow_read_valid && slow_read_start;
  assign slow_continue = start_in_flight && slow_chain && !slow_at_limit;

  // Slow record: valid, pair tag, context and flags, once for both pairs
  logic [PAIRS-1:0] slow_tag;
  logic             start_record_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_record_valid <= 1'b0;
      fetch_load <= 1'b0;
      slow_tag <= '0;
    end else begin
      start_record_valid <= start_in_flight;
      fetch_load <= slow_read_valid && !slow_read_start;
      for (int p = 0; p < PAIRS; p++)
        slow_tag[p] <= |slow_read_bank[2*p +: 2];
    end
  end

  clock_gate u_start_record_gate (
    .clk        (clk),
    .enable     (start_in_flight),
    .test_enable(scan_en),
    .gated_clk  (start_record_clk)
  );

  always_ff @(posedge start_record_clk) begin
    start_record_context <= slow_read_context;
    start_record_first <= slow_read_first;
    start_record_done <= !slow_chain || slow_at_limit;
    start_record_error <= slow_chain && slow_at_limit;
  end

  // Slow record bus, which also carries FETCH. Bits above the continuation
  // bit are not kept, so FETCH reads them as 0.
  logic [SLOW_BITS-1:0] slow_bus;

  always_comb begin
    slow_bus = '0;
    start_record_effective = '0;
    for (int p = 0; p < PAIRS; p++) begin
      slow_bus = slow_bus | ({SLOW_BITS{slow_tag[p]}} & pair_slow_record[p]);
      start_record_effective = start_record_effective | ({DELTAS{slow_tag[p]}} & pair_slow_effective[p]);
    end
  end

  assign start_record_deltas = slow_bus[DELTA_BITS-1:0];
  assign start_record_accept = slow_bus[ACCEPT_LSB +: ACCEPT_W];
  assign fetch_data = RECORD_W'(slow_bus);

  // Register-port request waiting for the slow port
  logic       config_pending;
  logic [2:0] config_wait;
  logic       config_aged;

  assign config_aged = config_wait == 3'(AGED);

  // Slow request register load: a start continuation first, then an aged
  // register access, a start fetch, and a register access
  logic                slow_free;
  logic                load_config;
  logic                load_start;
  logic [CONTEXTS-1:0] start_pick;
  logic [STATE_W-1:0]  start_pick_state;

  // Start fetches take turns, so that none waits behind others for good
  walker_round_robin #(
    .WIDTH(CONTEXTS)
  ) u_start_arbiter (
    .clk    (clk),
    .reset_n(reset_n),
    .request(start_request),
    .advance(load_start),
    .grant  (start_pick)
  );

  always_comb begin
    start_pick_state = '0;
    for (int c = 0; c < CONTEXTS; c++)
      start_pick_state = start_pick_state | ({STATE_W{start_pick[c]}} & start_state[c]);
  end

  assign slow_free = !slow_valid && !start_in_flight;
  assign load_config = slow_free && config_pending && (config_aged || !(|start_request));
  assign load_start = slow_free && !load_config && (|start_request);
  assign start_taken = start_pick & {CONTEXTS{load_start}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_pending <= 1'b0;
      config_wait <= 3'd0;
    end else begin
      if (config_start)
        config_pending <= 1'b1;
      else if (load_config)
        config_pending <= 1'b0;

      if (config_start || load_config)
        config_wait <= 3'd0;
      else if (config_pending && !config_aged)
        config_wait <= config_wait + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      slow_valid <= 1'b0;
    else if (slow_continue || load_config || load_start)
      slow_valid <= 1'b1;
    else if (slow_granted)
      slow_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (slow_continue || load_config || load_start)
      slow_wait <= 3'd0;
    else if (slow_valid && !slow_granted && !slow_aged)
      slow_wait <= slow_wait + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (slow_continue) begin
      slow_write <= 1'b0;
      slow_state <= slow_pointer;
      slow_start <= 1'b1;
      slow_context <= slow_read_context;
      slow_count <= slow_read_count + 3'd1;
      slow_first <= 1'b0;
    end else if (load_config) begin
      slow_write <= config_write;
      slow_state <= config_state;
      slow_start <= 1'b0;
      slow_context <= '0;
      slow_count <= 3'd0;
      slow_first <= 1'b0;
    end else if (load_start) begin
      slow_write <= 1'b0;
      slow_state <= start_pick_state;
      slow_start <= 1'b1;
      slow_context <= start_pick;
      slow_count <= 3'd0;
      slow_first <= 1'b1;
    end
  end

  // Slow read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slow_read_valid <= 1'b0;
      slow_read_bank <= '0;
      config_done <= 1'b0;
    end else begin
      slow_read_valid <= slow_granted && !slow_write;
      slow_read_bank <= slow_go & {BANKS{!slow_write}};
      config_done <= (slow_granted && slow_write) || fetch_load;
    end
  end

  always_ff @(posedge clk) begin
    slow_read_start <= slow_start;
    slow_read_context <= slow_context;
    slow_read_count <= slow_count;
    slow_read_first <= slow_first;
  end

endmodule
