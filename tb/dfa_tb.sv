`timescale 1ns/1ps

// Top-level testbench of dfa_top, checking every result against the case files
module dfa_tb;

  // Case file limits
  localparam int MAX_HEADERS = 8192;
  localparam int MAX_WRITES = 16384;
  localparam int MAX_PHASES = 512;
  localparam int MAX_RESULTS = 16384;
  localparam int MAX_CHOICES = 4096;

  // Top registers
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_CONTROL = 16'h0001;
  localparam logic [15:0] TOP_STATUS = 16'h0002;
  localparam logic [15:0] TOP_HIT_COUNT = 16'h0003;
  localparam logic [15:0] TOP_MISS_COUNT = 16'h0004;
  localparam logic [15:0] TOP_FILL_DROPS = 16'h0005;
  localparam logic [15:0] TOP_CONFIG = 16'h0006;
  localparam logic [15:0] FRONT_SLOTS = 16'h1100;
  localparam logic [31:0] ID_VALUE = 32'h0DFA0001;

  // Walker register offsets
  localparam int CLASS_BASE = 12'h000;
  localparam int STAGE_BASE = 12'h400;
  localparam int COMMIT = 12'h404;
  localparam int FETCH = 12'h405;
  localparam int WALKER_STATUS = 12'h800;
  localparam int WALKER_ERRORS = 12'h801;
  localparam int WALKER_BUSY = 12'h802;
  localparam int ALL_WALKERS = -1;

  // Spare words for the bench's own writes (never scanned or reached in those cases)
  localparam int SPARE_BYTE = 8'hF0;
  localparam int SPARE_STATE = 8'hE0;

  // Timing rules at the ports
  localparam int RESET_ENTRY_EDGES = 8;
  localparam int REG_RESET_ENTRY_EDGES = 3;
  localparam int CORE_RESET_ACK_EDGES = 6;
  localparam int SWEEP_CYCLES = 256;
  localparam int HIT_LATENCY_LIMIT = 6;
  localparam real LOOP_LIMIT = 5.0;
  localparam int STALL_CYCLES = 8000;
  localparam int REG_TIMEOUT = 1000;
  localparam int FLUSH_ACK_LIMIT = 40;
  localparam int FILL_QUEUE_DEPTH = 8;

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [511:0] hdr_data = '0;
  logic [3:0] hdr_profile = '0;
  logic [11:0] hdr_seq = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [23:0] res_result;
  logic [11:0] res_seq;
  logic res_hit;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  dfa_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .hdr_profile (hdr_profile),
    .hdr_seq     (hdr_seq),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_result  (res_result),
    .res_seq     (res_seq),
    .res_hit     (res_hit),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // Clocks: clk from +period_ns, reg_clk at 250 MHz with its own phase
  real clk_half_ns = 0.5555;

  initial begin
    real period_ns;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #(0.37);
    forever #(2.0) reg_clk = ~reg_clk;
  end

  // Case files
  `include "case_files.svh"
  logic [47:0] expected_mem [0:MAX_HEADERS-1];
  logic [39:0] choice_mem [0:MAX_CHOICES];
  int choice_count = 0;

  // Run state
  string test_name = "workload";
  int errors = 0;
  bit monitor_on = 1'b0;
  bit finished = 1'b0;
  longint cycle = 0;
  int contexts_per_walker = 8;
  int walker_count = 4;
  int total_contexts = 32;
  int core_resets = 0;

  // Header driver
  int send_queue [$];
  bit send_disabled [$];
  int offered_index = -1;
  bit offered_disabled = 1'b0;
  int header_gap_max = 0;
  int withdraw_percent = 0;
  int change_percent = 0;
  int gap_left = 0;
  int blocked_edges = 0;
  bit drop_offer = 1'b0;

  // Result sink and scoreboard
  int ready_percent = 100;
  int pending_index [$];
  bit pending_disabled [$];
  longint accept_cycle [0:MAX_HEADERS-1];
  longint latency_of [0:MAX_HEADERS-1];
  bit hit_of [0:MAX_HEADERS-1];
  logic [23:0] result_of [0:MAX_HEADERS-1];
  bit returned [0:MAX_HEADERS-1];
  longint result_cycle [0:MAX_RESULTS-1];
  longint result_bytes [0:MAX_RESULTS-1];
  realtime result_time [0:MAX_RESULTS-1];
  int results_seen = 0;
  int accepted_count = 0;
  int in_flight = 0;
  int max_in_flight = 0;
  int hits_seen = 0;
  int misses_seen = 0;
  int error_misses = 0;
  longint miss_bytes = 0;
  longint last_progress = 0;

  // Port history for the protocol checks
  int core_reset_edges = 0;
  int after_reset_edges = 1 << 30;
  bit last_rst_n = 1'b0;
  bit last_res_valid = 1'b0;
  bit last_res_ready = 1'b0;
  logic [36:0] last_res_fields = '0;

  // Messages

  function automatic void report(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
    else if (errors == 41)
      $display("ERROR further errors are counted, not printed");
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d results, %0d hits, %0d errors", test_name, results_seen, hits_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fatal(string message);
    report(message);
    finish_run();
  endtask

  // Expected result of one header

  function automatic void check_result();
    int index;
    bit forced;
    logic [47:0] expected;
    logic [3:0] flags;
    logic [7:0] scan_bytes;
    logic [11:0] seq;
    logic [23:0] result;
    if (pending_index.size() == 0) begin
      report($sformatf("result seq %03x with no header pending", res_seq));
      return;
    end
    index = pending_index.pop_front();
    forced = pending_disabled.pop_front();
    expected = expected_mem[index];
    flags = expected[47:44];
    scan_bytes = expected[43:36];
    seq = expected[35:24];
    result = expected[23:0];
    in_flight--;
    last_progress = cycle;

    if (res_seq !== seq)
      report($sformatf("header %0d: seq %03x, expected %03x (order lost)", index, res_seq, seq));
    if (forced || flags[0]) begin
      if (res_result !== 24'h0 || res_hit !== 1'b0)
        report($sformatf("header %0d of a disabled profile: result %06x hit %0b, expected 0 and miss",
                         index, res_result, res_hit));
    end else if (flags[3]) begin
      if (!is_choice(index, res_result))
        report($sformatf("header %0d seq %03x: result %06x hit %0b, none of its %s", index, seq,
                         res_result, res_hit, choices_text(index)));
    end else begin
      if (res_result !== result)
        report($sformatf("header %0d seq %03x: result %06x hit %0b, expected %06x",
                         index, seq, res_result, res_hit, result));
      if (!flags[1] && res_hit)
        report($sformatf("header %0d seq %03x hit, but no earlier header of its flow since the last flush",
                         index, seq));
    end

    if (res_hit)
      hits_seen++;
    else if (!(forced || flags[0])) begin
      misses_seen++;
      miss_bytes += scan_bytes;
      if (flags[2])
        error_misses++;
    end
    latency_of[index] = cycle - accept_cycle[index];
    hit_of[index] = res_hit;
    result_of[index] = res_result;
    returned[index] = 1'b1;
    if (results_seen < MAX_RESULTS) begin
      result_cycle[results_seen] = cycle;
      result_bytes[results_seen] = miss_bytes;
      result_time[results_seen] = $realtime;
    end
    results_seen++;
  endfunction

  // Headers whose result is one of several (a profile rewritten while its beats are
  // served): choices.hex holds their count, then header index and result

  task automatic load_choices(string name);
    choice_mem[0] = '0;
    $readmemh({"tests/cases/", name, "/choices.hex"}, choice_mem);
    choice_count = int'(choice_mem[0]);
    if (choice_count < 1 || choice_count >= MAX_CHOICES)
      fatal($sformatf("case %s: %0d result choices", name, choice_count));
  endtask

  function automatic bit is_choice(int index, logic [23:0] result);
    for (int k = 1; k <= choice_count; k++)
      if (int'(choice_mem[k][39:24]) == index && choice_mem[k][23:0] === result)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string choices_text(int index);
    string text;
    text = "choices";
    for (int k = 1; k <= choice_count; k++)
      if (int'(choice_mem[k][39:24]) == index)
        text = {text, $sformatf(" %06x", choice_mem[k][23:0])};
    return text;
  endfunction

  // Core clock edge: header driver, result sink and port checks

  always @(posedge clk) begin
    bit accepted;
    bit offering;
    cycle <= cycle + 1;
    accepted = hdr_valid && hdr_ready;

    // Reset windows
    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (rst_n && !last_rst_n) begin
      after_reset_edges = 0;
      if (monitor_on) begin
        pending_index.delete();
        pending_disabled.delete();
        in_flight = 0;
        blocked_edges = 0;
      end
    end else if (after_reset_edges < (1 << 30))
      after_reset_edges++;

    if (monitor_on) begin
      if (core_reset_edges > RESET_ENTRY_EDGES && hdr_ready)
        report("hdr_ready high while the core is in reset");
      if (core_reset_edges > RESET_ENTRY_EDGES && res_valid)
        report("res_valid high while the core is in reset");
      if (rst_n && after_reset_edges < SWEEP_CYCLES && hdr_ready)
        report($sformatf("hdr_ready high %0d cycles after the core reset, before the sweep can end",
                         after_reset_edges));
      if (rst_n && after_reset_edges < SWEEP_CYCLES && res_valid)
        report("res_valid high during the sweep after a core reset");

      // Header port
      if (hdr_ready && blocked_edges > 0)
        report("hdr_ready high within three cycles of a transfer");
      if (blocked_edges > 0)
        blocked_edges--;
      if (accepted) begin
        blocked_edges = 3;
        if (offered_index < 0)
          report("a header was taken in the three cycles after a transfer");
        else begin
          pending_index.push_back(offered_index);
          pending_disabled.push_back(offered_disabled);
          accept_cycle[offered_index] = cycle;
          accepted_count++;
          in_flight++;
          last_progress = cycle;
          if (in_flight > max_in_flight)
            max_in_flight = in_flight;
          if (in_flight > 64)
            report("more than 64 headers taken and not answered");
        end
      end

      // Result port
      if (rst_n && core_reset_edges == 0 && last_rst_n && last_res_valid && !last_res_ready) begin
        if (!res_valid)
          report("res_valid fell before its transfer");
        else if ({res_result, res_seq, res_hit} !== last_res_fields)
          report("result fields changed while res_valid waited for res_ready");
      end
      if (res_valid && res_ready)
        check_result();

      // Progress
      if (pending_index.size() == 0 && send_queue.size() == 0 && !hdr_valid)
        last_progress = cycle;
      else if (cycle - last_progress > STALL_CYCLES) begin
        report($sformatf("no progress for %0d cycles: %0d results pending, %0d headers waiting",
                         STALL_CYCLES, pending_index.size(), send_queue.size()));
        finish_run();
      end
    end
    last_rst_n = rst_n;
    last_res_valid = res_valid;
    last_res_ready = res_ready;
    last_res_fields = {res_result, res_seq, res_hit};

    // Next offer
    offering = hdr_valid && offered_index >= 0 && !accepted;
    if (accepted)
      gap_left = header_gap_max > 0 ? $urandom_range(header_gap_max, 0) : 0;
    if (drop_offer) begin
      drop_offer = 1'b0;
      offering = 1'b0;
      gap_left = 0;
    end
    if (offering && withdraw_percent > 0 && $urandom_range(99, 0) < withdraw_percent) begin
      // Withdraw for a cycle and offer the same header again
      send_queue.push_front(offered_index);
      send_disabled.push_front(offered_disabled);
      offering = 1'b0;
      gap_left = 1;
    end
    if (!offering) begin
      if (blocked_edges > 0 && change_percent > 0 && $urandom_range(99, 0) < change_percent) begin
        // A header that the block must not take yet, changed again before it may be
        hdr_valid <= 1'b1;
        hdr_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                     $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        hdr_profile <= 4'($urandom);
        hdr_seq <= 12'($urandom);
        offered_index <= -1;
      end else if (gap_left > 0) begin
        gap_left--;
        hdr_valid <= 1'b0;
        offered_index <= -1;
      end else if (send_queue.size() > 0) begin
        int index;
        index = send_queue.pop_front();
        offered_disabled <= send_disabled.pop_front();
        offered_index <= index;
        hdr_valid <= 1'b1;
        {hdr_profile, hdr_seq, hdr_data} <= header_mem[index];
      end else begin
        hdr_valid <= 1'b0;
        offered_index <= -1;
      end
    end

    res_ready <= $urandom_range(99, 0) < ready_percent;
  end

  // Register port checks

  int reg_reset_edges = 0;
  int core_reset_reg_edges = 0;
  bit last_reg_ack = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;
    if (!rst_n)
      core_reset_reg_edges++;
    else
      core_reset_reg_edges = 0;
    if (monitor_on) begin
      if (reg_reset_edges > REG_RESET_ENTRY_EDGES && reg_ack)
        report("reg_ack high while reg_rst_n is asserted");
      if (reg_ack && !last_reg_ack && core_reset_reg_edges > CORE_RESET_ACK_EDGES)
        report("reg_ack rose while the core was in reset");
    end
    last_reg_ack = reg_ack;
  end

  // Register host: four-phase handshake, one request at a time

  bit reg_lock = 1'b0;
  int reg_resets = 0;
  realtime host_edge_ns = -1.0;
  realtime last_request_ns = 0;
  realtime last_ack_ns = 0;
  int last_request_edges = 0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit completed);
    int waited;
    int generation;
    generation = reg_resets;
    while (reg_lock)
      @(posedge reg_clk);
    reg_lock = 1'b1;
    completed = 1'b0;
    rdata = '0;
    // A request that follows another starts at the edge where the last one ended
    if ($realtime != host_edge_ns)
      @(posedge reg_clk);
    while (!reg_rst_n || reg_ack)
      @(posedge reg_clk);
    // A host reset in the meantime forgets the request
    if (generation != reg_resets) begin
      reg_lock = 1'b0;
      return;
    end
    // Inputs change half a nanosecond after the edge, away from the block's sampling
    #(0.5);
    reg_req = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_wdata = wdata;
    last_request_ns = $realtime;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n)
        break;
      if (reg_ack) begin
        completed = 1'b1;
        rdata = reg_rdata;
        last_ack_ns = $realtime;
        break;
      end
      if (waited > REG_TIMEOUT) begin
        report($sformatf("register request %04x got no acknowledge", address));
        finish_run();
      end
    end
    last_request_edges = waited;
    #(0.5);
    reg_req = 1'b0;
    if (completed) begin
      forever begin
        @(posedge reg_clk);
        if (!reg_ack || !reg_rst_n)
          break;
        waited++;
        if (waited > REG_TIMEOUT) begin
          report($sformatf("reg_ack of request %04x stayed high", address));
          finish_run();
        end
      end
    end
    host_edge_ns = $realtime;
    reg_lock = 1'b0;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    reg_access(1'b1, address, data, ignored, completed);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, 32'h0, data, completed);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (expected & mask))
      report($sformatf("%s (%04x) reads %08x, expected %08x under mask %08x",
                       what, address, data, expected, mask));
  endtask

  function automatic logic [15:0] walker_address(int walker, int offset);
    logic [3:0] region;
    region = walker == ALL_WALKERS ? 4'h6 : 4'(2 + walker);
    return {region, 12'(offset)};
  endfunction

  // Case loading and phases

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name};
    if (!read_case(folder))
      fatal($sformatf("case %s: counts %0d writes, %0d headers, %0d phases are missing or too large",
                      folder, write_count, header_count, phase_count));
    if (header_count > 0)
      $readmemh({folder, "/expected.hex"}, expected_mem, 0, header_count - 1);
    for (int i = 0; i < header_count; i++) begin
      returned[i] = 1'b0;
      hit_of[i] = 1'b0;
      latency_of[i] = 0;
    end
    $display("case %s: %0d register writes, %0d headers, %0d phases", name, write_count,
             header_count, phase_count);
  endtask

  task automatic apply_writes(int first, int last);
    for (int i = first; i < last; i++)
      reg_write_word(register_mem[i][47:32], register_mem[i][31:0]);
  endtask

  task automatic apply_phase_writes(int phase);
    apply_writes(phase_first_write[phase], phase_first_write[phase + 1]);
  endtask

  function automatic bit is_flush(int write);
    return register_mem[write][47:32] == TOP_CONTROL && register_mem[write][0];
  endfunction

  task automatic offer(int index, bit disabled);
    send_queue.push_back(index);
    send_disabled.push_back(disabled);
  endtask

  task automatic offer_range(int first, int last);
    for (int i = first; i < last; i++)
      offer(i, 1'b0);
  endtask

  task automatic offer_phase(int phase);
    offer_range(phase_first_header[phase], phase_first_header[phase + 1]);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || hdr_valid)
      @(posedge clk);
  endtask

  task automatic wait_drained();
    wait_sent();
    while (pending_index.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_accepted(int count);
    while (accepted_count < count)
      @(posedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send_alone(int index);
    offer(index, 1'b0);
    wait_drained();
    idle(48);
  endtask

  task automatic set_traffic(int gap, int ready, int withdraw, int change);
    header_gap_max = gap;
    ready_percent = ready;
    withdraw_percent = withdraw;
    change_percent = change;
  endtask

  task automatic clear_counters();
    reg_write_word(TOP_HIT_COUNT, 32'h5A5A5A5A);
    reg_write_word(TOP_MISS_COUNT, 32'h0);
    reg_write_word(TOP_FILL_DROPS, 32'hFFFFFFFF);
    hits_seen = 0;
    misses_seen = 0;
    check_register(TOP_HIT_COUNT, 32'h0, '1, "HIT_COUNT after a write");
    check_register(TOP_MISS_COUNT, 32'h0, '1, "MISS_COUNT after a write");
    check_register(TOP_FILL_DROPS, 32'h0, '1, "FILL_DROPS after a write");
  endtask

  task automatic check_counters();
    logic [31:0] data;
    check_register(TOP_HIT_COUNT, 32'(hits_seen), '1, "HIT_COUNT");
    check_register(TOP_MISS_COUNT, 32'(misses_seen), '1, "MISS_COUNT");
    reg_read_word(TOP_FILL_DROPS, data);
    $display("FILL_DROPS %0d", data);
  endtask

  task automatic wait_flush_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read_word(TOP_STATUS, status);
      if (!status[0])
        break;
      polls++;
      if (polls > 200) begin
        report("FLUSH_BUSY stayed set");
        break;
      end
    end
  endtask

  // Steady window: from a warm-up result of a phase (the 256th in the workload) to the
  // last result before its last header was transferred
  task automatic steady_window(int first_result, int count, int last_header, int warm_up, string figure);
    int start;
    int stop;
    longint bytes;
    longint cycles;
    real rate;
    start = first_result + warm_up - 1;
    stop = first_result + count - 1;
    while (stop > start && result_cycle[stop] >= accept_cycle[last_header])
      stop--;
    if (stop - start < 100) begin
      report($sformatf("%s: steady window of %0d results is too short", figure, stop - start));
      return;
    end
    bytes = result_bytes[stop] - result_bytes[start];
    cycles = result_cycle[stop] - result_cycle[start];
    rate = real'(bytes) / real'(cycles);
    $display("FIGURE %s %0.3f", figure, rate);
    $display("%s window: results %0d to %0d, %0d bytes in %0d cycles, %0.1f to %0.1f ns",
             figure, start - first_result + 1, stop - first_result + 1, bytes, cycles,
             result_time[start], result_time[stop]);
    if (figure == "walk_bytes_per_cycle") begin
      $display("FIGURE workload_start_ns %0.1f", result_time[start]);
      $display("FIGURE workload_end_ns %0.1f", result_time[stop]);
    end
  endtask

  // Start-up: both resets, the sweep, identity and size

  task automatic start_up();
    logic [31:0] data;
    int waited;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(100.0);
    reg_rst_n = 1'b1;
    #(3.3);
    rst_n = 1'b1;
    waited = 0;
    while (!hdr_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 4000)
        fatal("hdr_ready never rose after the start-up reset");
    end
    @(posedge clk);
    monitor_on = 1'b1;
    last_progress = cycle;
    check_register(TOP_ID, ID_VALUE, '1, "ID");
    reg_read_word(TOP_CONFIG, data);
    contexts_per_walker = int'(data[3:0]);
    walker_count = int'(data[7:4]);
    total_contexts = contexts_per_walker * walker_count;
    $display("CONFIG: %0d walkers of %0d contexts", walker_count, contexts_per_walker);
    if (walker_count != 4 || contexts_per_walker < 5 || contexts_per_walker > 10)
      report($sformatf("CONFIG reads %08x", data));
  endtask

  // Random register traffic on spare words and read-only registers

  bit reg_traffic_on = 1'b0;
  bit reg_traffic_running = 1'b0;

  task automatic register_traffic();
    logic [31:0] data;
    bit completed;
    int resets_before;
    reg_traffic_running = 1'b1;
    while (reg_traffic_on) begin
      int choice;
      int pick;
      repeat ($urandom_range(12, 0)) begin
        if (!reg_traffic_on)
          break;
        @(posedge reg_clk);
      end
      if (!reg_traffic_on)
        break;
      choice = $urandom_range(7, 0);
      pick = $urandom_range(15, 0);
      resets_before = core_resets;
      case (choice)
        0: begin
          reg_access(1'b0, TOP_ID, 32'h0, data, completed);
          if (completed && data !== ID_VALUE && !(data == 32'h0 && core_resets != resets_before))
            report($sformatf("ID reads %08x during register traffic", data));
        end
        1: reg_access(1'b0, TOP_CONFIG, 32'h0, data, completed);
        2: reg_access(1'b1, walker_address(ALL_WALKERS, CLASS_BASE + SPARE_BYTE + pick), $urandom,
                      data, completed);
        3: reg_access(1'b0, TOP_STATUS, 32'h0, data, completed);
        4: reg_access(1'b0, walker_address(pick % 4, WALKER_ERRORS), 32'h0, data, completed);
        5: reg_access(1'b0, FRONT_SLOTS, 32'h0, data, completed);
        6: begin
          for (int word = 0; word < 4 && reg_traffic_on; word++)
            reg_access(1'b1, walker_address(ALL_WALKERS, STAGE_BASE + word), $urandom, data, completed);
          if (reg_traffic_on)
            reg_access(1'b1, walker_address(ALL_WALKERS, COMMIT),
                       32'($urandom_range(3, 0) * 256 + SPARE_STATE + pick), data, completed);
        end
        default: reg_access(1'b0, walker_address(pick % 4, CLASS_BASE + SPARE_BYTE + pick), 32'h0,
                            data, completed);
      endcase
    end
    reg_traffic_running = 1'b0;
  endtask

  task automatic start_register_traffic();
    reg_traffic_on = 1'b1;
    fork
      register_traffic();
    join_none
  endtask

  task automatic stop_register_traffic();
    reg_traffic_on = 1'b0;
    while (reg_traffic_running)
      @(posedge reg_clk);
  endtask

  // Resets from the bench, at a random point within a cycle

  task automatic pulse_core_reset(real length_ns);
    #(real'($urandom_range(999, 1)) / 1000.0);
    rst_n = 1'b0;
    core_resets++;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(real length_ns);
    #(real'($urandom_range(999, 1)) / 1000.0);
    reg_rst_n = 1'b0;
    reg_resets++;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  // First cycle after a core reset: the next header offered at once (its profile was
  // cleared, so it must come back as disabled) and an ID read raised as soon as the port is free
  task automatic probe_after_core_reset(int index);
    logic [31:0] data;
    bit completed;
    longint released;
    realtime released_ns;
    released = cycle;
    released_ns = $realtime;
    send_queue.delete();
    send_disabled.delete();
    drop_offer = 1'b1;
    offer(index, 1'b1);
    stop_register_traffic();
    reg_access(1'b0, TOP_ID, 32'h0, data, completed);
    if (!completed || data !== ID_VALUE)
      report($sformatf("ID read raised right after the core reset returns %08x", data));
    $display("core reset %0d: ID read acknowledged %0.1f ns after the release", core_resets,
             last_ack_ns - released_ns);
    reg_read_word(TOP_STATUS, data);
    if (cycle - released < SWEEP_CYCLES - 40 && !data[2])
      report($sformatf("SWEEP_BUSY clear %0d cycles after the core reset", cycle - released));
    wait_sent();
    $display("core reset %0d: header offered at the release taken %0d cycles after it", core_resets,
             accept_cycle[index] - released);
    check_register(TOP_STATUS, 32'h0, 32'h5, "FLUSH_BUSY and SWEEP_BUSY once headers are taken");
  endtask

  // First cycle after a register reset: headers keep coming and an ID read is raised at once
  task automatic probe_after_reg_reset();
    logic [31:0] data;
    bit completed;
    realtime released_ns;
    released_ns = $realtime;
    stop_register_traffic();
    reg_access(1'b0, TOP_ID, 32'h0, data, completed);
    if (!completed || data !== ID_VALUE)
      report($sformatf("ID read raised right after the register reset returns %08x", data));
    $display("register reset: ID read raised %0.1f ns and acknowledged %0.1f ns after the release",
             last_request_ns - released_ns, last_ack_ns - released_ns);
  endtask

  // Scenario: sustained workload

  task automatic run_workload();
    int first;
    int count;
    load_case("workload");
    apply_phase_writes(0);
    clear_counters();
    set_traffic(0, 100, 0, 0);
    first = results_seen;
    count = phase_first_header[2] - phase_first_header[1];
    offer_phase(1);
    wait_drained();
    steady_window(first, count, phase_first_header[2] - 1, 256, "walk_bytes_per_cycle");
    check_counters();
    if (hits_seen != 0)
      report("hits in a workload of distinct flows");
  endtask

  // Scenario: hit latency, loop cycles per byte, disabled profiles

  task automatic run_latency();
    longint best [0:255];
    int worst_hit;
    real worst_loop;
    int pairs;
    load_case("latency");
    apply_phase_writes(0);
    set_traffic(0, 100, 0, 0);
    for (int n = 0; n < 256; n++)
      best[n] = -1;

    worst_hit = -1;
    for (int i = phase_first_header[1]; i < phase_first_header[2]; i++) begin
      logic [47:0] expected;
      expected = expected_mem[i];
      send_alone(i);
      if (expected[44 + 1]) begin
        if (!hit_of[i])
          report($sformatf("header %0d repeats an idle flow whose fill is done, but missed", i));
        else if (int'(latency_of[i]) > worst_hit)
          worst_hit = int'(latency_of[i]);
      end else if (!expected[44]) begin
        int length;
        length = int'(expected[43:36]);
        if (best[length] < 0 || latency_of[i] < best[length])
          best[length] = latency_of[i];
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst_hit);
    if (worst_hit < 0)
      report("no hit was measured");
    else if (worst_hit > HIT_LATENCY_LIMIT)
      report($sformatf("hit latency %0d cycles, more than %0d", worst_hit, HIT_LATENCY_LIMIT));

    worst_loop = 0.0;
    pairs = 0;
    for (int n = 0; n + 8 < 256; n++) begin
      if (best[n] >= 0 && best[n + 8] >= 0 && n > 0) begin
        real per_byte;
        per_byte = real'(best[n + 8] - best[n]) / 8.0;
        $display("walk latency %0d bytes %0d cycles, %0d bytes %0d cycles: %0.3f cycles a byte",
                 n, best[n], n + 8, best[n + 8], per_byte);
        if (per_byte > worst_loop)
          worst_loop = per_byte;
        pairs++;
      end
    end
    $display("FIGURE loop_cycles_per_byte %0.3f", worst_loop);
    if (pairs == 0)
      report("no walk pair was measured");
    else if (worst_loop > LOOP_LIMIT)
      report($sformatf("fetch-update loop %0.3f cycles a byte, more than %0.1f", worst_loop, LOOP_LIMIT));
    if (best[8] >= 0 && best[40] >= 0)
      $display("walk latency 8 and 40 bytes: %0.3f cycles a byte", real'(best[40] - best[8]) / 32.0);
    context_loop_pairs();
  endtask

  // Pairs of phases from an idle block: walks that take the lower contexts of every
  // walker, then four walks that take the next context of each. The second phase
  // repeats the first with new flows, and its last four walks have more bytes in a
  // short last beat. Those bytes are stepped after the walks beside them have ended, so
  // each must close its loop within the limit.
  task automatic context_loop_pairs();
    int pairs;
    pairs = 0;
    for (int phase = 2; phase + 1 < phase_count; phase += 2) begin
      for (int k = 0; k < 2; k++) begin
        wait_drained();
        idle(48);
        offer_phase(phase + k);
      end
      wait_drained();
      for (int j = 0; j < 4; j++) begin
        int short_index;
        int long_index;
        longint extra;
        longint cycles;
        short_index = phase_first_header[phase + 1] - 4 + j;
        long_index = phase_first_header[phase + 2] - 4 + j;
        extra = longint'(expected_mem[long_index][43:36]) - longint'(expected_mem[short_index][43:36]);
        cycles = latency_of[long_index] - latency_of[short_index];
        $display("context %0d, walk %0d: %0d and %0d bytes in %0d and %0d cycles, %0d for %0d bytes",
                 pairs, j, expected_mem[short_index][43:36], expected_mem[long_index][43:36],
                 latency_of[short_index], latency_of[long_index], cycles, extra);
        if (extra <= 0)
          report($sformatf("context %0d, walk %0d: the second walk is not longer", pairs, j));
        else if (real'(cycles) > LOOP_LIMIT * real'(extra))
          report($sformatf("context %0d, walk %0d: %0d cycles for %0d more bytes, more than %0.1f a byte",
                           pairs, j, cycles, extra, LOOP_LIMIT));
      end
      pairs++;
    end
    if (pairs != contexts_per_walker)
      report($sformatf("walks in %0d context positions, %0d contexts", pairs, contexts_per_walker));
  endtask

  // Scenario: each reset alone and together, at minimum lengths, from random states

  // Profile word bits that exist: ENABLE and start state, two masks, offset and length
  localparam logic [31:0] PROFILE_BITS [7] = '{32'h03FF0001, 32'hFFFFFFFF, 32'hFFFFFFFF,
                                               32'h00007F3F, 32'h00007F3F, 32'h00007F3F, 32'h00007F3F};

  task automatic run_resets();
    load_case("resets");
    if (phase_count < 7)
      fatal("resets case needs seven phases");
    apply_phase_writes(0);

    // Profiles the case leaves unused get every bit set; fields read back as written
    for (int profile = 4; profile < 16; profile++)
      for (int word = 0; word < 7; word++)
        reg_write_word(16'h1000 + 16'(16 * profile + word), 32'hFFFFFFFF);
    for (int profile = 4; profile < 16; profile++)
      for (int word = 0; word < 7; word++)
        check_register(16'h1000 + 16'(16 * profile + word), PROFILE_BITS[word], '1,
                       "profile word with every bit written");

    // Core reset alone in mid-traffic, with no register request in flight
    set_traffic(1, 90, 0, 0);
    offer_phase(0);
    wait_accepted(accepted_count + 30);
    pulse_core_reset(40.0);
    probe_after_core_reset(phase_first_header[1]);
    for (int profile = 0; profile < 16; profile++)
      for (int word = 0; word < 7; word++)
        check_register(16'h1000 + 16'(16 * profile + word), 32'h0, '1, "profile word after a core reset");

    // The case's own profiles, now cleared, with every bit written and read back once
    for (int profile = 0; profile < 4; profile++)
      for (int word = 0; word < 7; word++) begin
        reg_write_word(16'h1000 + 16'(16 * profile + word), 32'hFFFFFFFF);
        check_register(16'h1000 + 16'(16 * profile + word), PROFILE_BITS[word], '1,
                       "profile word with every bit written");
        reg_write_word(16'h1000 + 16'(16 * profile + word), 32'h0);
      end
    apply_phase_writes(1);

    // Register reset alone in mid-transfer, with headers running
    offer_range(phase_first_header[1] + 1, phase_first_header[2]);
    start_register_traffic();
    wait_accepted(accepted_count + 30);
    while (!reg_req)
      @(posedge clk);
    idle($urandom_range(20, 0));
    set_traffic(0, 90, 0, 0);
    reg_traffic_on = 1'b0;
    pulse_reg_reset(20.0);
    probe_after_reg_reset();
    wait_drained();

    // Random traffic, then the core reset alone at its minimum length
    apply_phase_writes(2);
    set_traffic(3, 60, 10, 30);
    start_register_traffic();
    offer_phase(2);
    wait_accepted(accepted_count + $urandom_range(40, 10));
    idle($urandom_range(30, 0));
    reg_traffic_on = 1'b0;
    pulse_core_reset(32.0);
    probe_after_core_reset(phase_first_header[3]);
    apply_phase_writes(3);

    // Random traffic, then the register reset alone at its minimum length
    set_traffic(3, 60, 10, 30);
    start_register_traffic();
    offer_range(phase_first_header[3] + 1, phase_first_header[4]);
    wait_accepted(accepted_count + $urandom_range(40, 10));
    idle($urandom_range(30, 0));
    set_traffic(0, 60, 0, 0);
    reg_traffic_on = 1'b0;
    pulse_reg_reset(16.0);
    probe_after_reg_reset();
    wait_drained();

    // Both at their minimum lengths, core first, overlapping
    apply_phase_writes(4);
    set_traffic(3, 60, 10, 30);
    start_register_traffic();
    offer_phase(4);
    wait_accepted(accepted_count + $urandom_range(40, 10));
    reg_traffic_on = 1'b0;
    fork
      pulse_core_reset(32.0);
      begin
        #(real'($urandom_range(25000, 0)) / 1000.0);
        pulse_reg_reset(16.0);
      end
    join
    probe_after_core_reset(phase_first_header[5]);
    apply_phase_writes(5);

    // Both at their minimum lengths, register side first, overlapping
    set_traffic(3, 60, 10, 30);
    start_register_traffic();
    offer_range(phase_first_header[5] + 1, phase_first_header[6]);
    wait_accepted(accepted_count + $urandom_range(40, 10));
    reg_traffic_on = 1'b0;
    fork
      pulse_reg_reset(16.0);
      begin
        #(real'($urandom_range(8000, 0)) / 1000.0);
        pulse_core_reset(32.0);
      end
    join
    probe_after_core_reset(phase_first_header[6]);
    apply_phase_writes(6);

    // Checked traffic after all resets
    set_traffic(2, 80, 5, 20);
    offer_range(phase_first_header[6] + 1, phase_first_header[7]);
    wait_drained();
  endtask

  // Scenario: the core reset in each cycle of a register transfer

  typedef enum int {KIND_COMMIT, KIND_CLASS, KIND_READ} transfer_kind_e;
  int transfers_done_before = 0;
  int transfers_lost = 0;
  int transfers_after = 0;

  function automatic logic [127:0] spare_record(int seed, int variant);
    logic [127:0] record;
    record = '0;
    // Four deltas into spare states, count 4, accept and no continuation
    for (int delta = 0; delta < 4; delta++)
      record[15 * delta +: 15] = {5'(seed + delta + variant), 2'(delta), 8'(SPARE_STATE + ((seed + variant) % 16))};
    record[62:60] = 3'd4;
    record[87:64] = 24'(32'h00A000 + 16 * seed + variant + 1);
    return record;
  endfunction

  // One request of a given kind on a spare record or class word, with the contents before
  // and after it
  typedef struct {
    bit is_write;
    logic [15:0] address;
    logic [31:0] wdata;
    int walker;
    int state;
    int byte_value;
    logic [127:0] old_record;
    logic [127:0] new_record;
    logic [31:0] class_before;
    logic [31:0] class_after;
  } transfer_t;

  task automatic prepare_transfer(transfer_kind_e kind, int offset, output transfer_t transfer);
    transfer.walker = offset % 4;
    transfer.state = (offset % 4) * 256 + SPARE_STATE + (offset % 16);
    transfer.byte_value = SPARE_BYTE + (offset % 16);
    transfer.old_record = spare_record(offset, 0);
    transfer.new_record = spare_record(offset, 1);
    transfer.class_before = 32'h1 << (offset % 32);
    transfer.class_after = ~transfer.class_before;

    // Known contents before the transfer
    case (kind)
      KIND_COMMIT: begin
        for (int word = 0; word < 4; word++)
          reg_write_word(walker_address(ALL_WALKERS, STAGE_BASE + word), transfer.old_record[32 * word +: 32]);
        reg_write_word(walker_address(ALL_WALKERS, COMMIT), 32'(transfer.state));
        for (int word = 0; word < 4; word++)
          reg_write_word(walker_address(ALL_WALKERS, STAGE_BASE + word), transfer.new_record[32 * word +: 32]);
        transfer.is_write = 1'b1;
        transfer.address = walker_address(ALL_WALKERS, COMMIT);
        transfer.wdata = 32'(transfer.state);
      end
      KIND_CLASS: begin
        reg_write_word(walker_address(ALL_WALKERS, CLASS_BASE + transfer.byte_value), transfer.class_before);
        transfer.is_write = 1'b1;
        transfer.address = walker_address(ALL_WALKERS, CLASS_BASE + transfer.byte_value);
        transfer.wdata = transfer.class_after;
      end
      default: begin
        reg_write_word(walker_address(ALL_WALKERS, CLASS_BASE + transfer.byte_value), transfer.class_before);
        transfer.is_write = 1'b0;
        transfer.address = walker_address(transfer.walker, CLASS_BASE + transfer.byte_value);
        transfer.wdata = 32'h0;
      end
    endcase
  endtask

  task automatic reset_during_transfer(transfer_kind_e kind, int offset, bit keep_lost, output bit lost_seen);
    transfer_t transfer;
    logic [31:0] data;
    logic [31:0] status;
    logic [127:0] readback;
    bit completed;
    bit lost;
    realtime assert_ns;
    realtime release_ns;
    realtime ack_ns;
    prepare_transfer(kind, offset, transfer);
    reg_read_word(TOP_STATUS, status);
    if (status[1])
      reg_write_word(TOP_STATUS, 32'h2);

    // The transfer, with rst_n asserted offset core cycles after reg_req rises
    fork
      reg_access(transfer.is_write, transfer.address, transfer.wdata, data, completed);
      begin
        while (!reg_req)
          @(posedge clk);
        repeat (offset) @(posedge clk);
        #(0.3);
        assert_ns = $realtime;
        rst_n = 1'b0;
        core_resets++;
        #(32.0);
        rst_n = 1'b1;
        release_ns = $realtime;
      end
    join
    ack_ns = last_ack_ns;
    if (!completed)
      report("register request across a core reset was not acknowledged");
    idle(8);
    reg_read_word(TOP_STATUS, status);
    lost = status[1];

    // Outcome: a request acknowledged after the release may be lost, one before it is done
    if (ack_ns < release_ns && lost)
      report($sformatf("REQUEST_LOST set, but the request was acknowledged %0.1f ns after rst_n fell",
                       ack_ns - assert_ns));
    // From five cycles on, the register side had taken the request before rst_n fell
    if (offset >= 5 && ack_ns >= release_ns && !lost)
      report($sformatf("offset %0d: request open across the core reset, acknowledged after it without REQUEST_LOST",
                       offset));
    case (kind)
      KIND_COMMIT: begin
        readback = '0;
        for (int word = 0; word < 4; word++) begin
          reg_read_word(walker_address(transfer.walker, STAGE_BASE + word), data);
          if (data !== 32'h0)
            report($sformatf("offset %0d: STAGE[%0d] of walker %0d reads %08x after the core reset, expected 0",
                             offset, word, transfer.walker, data));
        end
        reg_write_word(walker_address(transfer.walker, FETCH), 32'(transfer.state));
        for (int word = 0; word < 4; word++) begin
          reg_read_word(walker_address(transfer.walker, STAGE_BASE + word), data);
          readback[32 * word +: 32] = data;
        end
        if (ack_ns < release_ns) begin
          if (readback !== transfer.new_record)
            report($sformatf("offset %0d: commit acknowledged before the release left record %032x, expected %032x",
                             offset, readback, transfer.new_record));
        end else if (lost) begin
          if (readback !== transfer.old_record && readback !== transfer.new_record)
            report($sformatf("offset %0d: lost commit left record %032x, neither old nor new", offset, readback));
        end else if (readback !== transfer.new_record && readback !== 128'h0)
          report($sformatf("offset %0d: commit started after the reset left record %032x", offset, readback));
      end
      KIND_CLASS: begin
        reg_read_word(walker_address(transfer.walker, CLASS_BASE + transfer.byte_value), data);
        if ((ack_ns < release_ns || !lost) && data !== transfer.class_after)
          report($sformatf("offset %0d: CLASS write not carried out: %08x", offset, data));
        else if (data !== transfer.class_before && data !== transfer.class_after)
          report($sformatf("offset %0d: lost CLASS write left %08x", offset, data));
      end
      default: begin
        if (lost && data !== 32'h0)
          report($sformatf("offset %0d: lost read returned %08x, expected 0", offset, data));
        else if (!lost && data !== transfer.class_before)
          report($sformatf("offset %0d: CLASS read across the reset returned %08x, expected %08x",
                           offset, data, transfer.class_before));
      end
    endcase
    $display("reset %0d cycles into a %s transfer: acknowledged %0.1f ns after rst_n fell, REQUEST_LOST %0b",
             offset, kind.name(), ack_ns - assert_ns, lost);
    if (ack_ns < release_ns)
      transfers_done_before++;
    else if (lost)
      transfers_lost++;
    else
      transfers_after++;
    lost_seen = lost;
    if (lost && !keep_lost)
      reg_write_word(TOP_STATUS, 32'h2);
  endtask

  // Scenario part: the register reset in each cycle of a register transfer

  localparam int HOLD_EDGES = 24;
  int reg_transfers_before = 0;
  int reg_transfers_lost = 0;
  int reg_transfers_after = 0;
  int reg_transfers_dropped = 0;

  // Whether the write of a prepared transfer was carried out, read back from its walker
  task automatic transfer_carried_out(transfer_kind_e kind, transfer_t transfer, string what,
                                      output bit carried_out);
    logic [31:0] data;
    logic [127:0] readback;
    carried_out = 1'b0;
    case (kind)
      KIND_COMMIT: begin
        reg_write_word(walker_address(transfer.walker, FETCH), 32'(transfer.state));
        for (int word = 0; word < 4; word++) begin
          reg_read_word(walker_address(transfer.walker, STAGE_BASE + word), data);
          readback[32 * word +: 32] = data;
        end
        carried_out = readback === transfer.new_record;
        if (!carried_out && readback !== transfer.old_record)
          report($sformatf("%s: commit left record %032x, neither old nor new", what, readback));
      end
      KIND_CLASS: begin
        reg_read_word(walker_address(transfer.walker, CLASS_BASE + transfer.byte_value), data);
        carried_out = data === transfer.class_after;
        if (!carried_out && data !== transfer.class_before)
          report($sformatf("%s: CLASS write left %08x, neither old nor new", what, data));
      end
      default: ;
    endcase
  endtask

  task automatic wait_ack_low(logic [15:0] address);
    int waited;
    waited = 0;
    while (reg_ack && reg_rst_n) begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        report($sformatf("reg_ack of request %04x stayed high", address));
        finish_run();
      end
    end
  endtask

  // An idle link, so that a request is taken at the first edge that sees it
  task automatic take_idle_port();
    idle(24);
    while (reg_lock)
      @(posedge reg_clk);
    reg_lock = 1'b1;
  endtask

  task automatic raise_request(bit write, logic [15:0] address, logic [31:0] wdata);
    reg_req = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_wdata = wdata;
  endtask

  // reg_rst_n at its minimum length, offset clk cycles into a transfer, with the host dropping
  // its request at the reset or holding it through the reset until it is answered. The reset
  // acts at the third or fourth edge, so a request first seen just after the assertion may or
  // may not have been taken.
  task automatic reg_reset_during_transfer(transfer_kind_e kind, int offset, bit hold);
    transfer_t transfer;
    logic [31:0] data;
    string what;
    string handling;
    string seen;
    string answered;
    bit acknowledged_before;
    bit acknowledged_after;
    bit taken_before;
    bit carried_out;
    bit lost;
    logic [31:0] status;
    int held_edges;
    realtime first_edge_ns;
    realtime assert_ns;
    handling = "dropped";
    if (hold)
      handling = "held";
    what = $sformatf("register reset %0d cycles into a %s transfer, request %s", offset, kind.name(), handling);
    prepare_transfer(kind, offset, transfer);

    take_idle_port();
    @(posedge reg_clk);
    #(0.5);
    raise_request(transfer.is_write, transfer.address, transfer.wdata);
    data = '0;
    acknowledged_before = 1'b0;
    acknowledged_after = 1'b0;
    first_edge_ns = -1.0;
    assert_ns = -1.0;
    fork
      begin
        @(posedge clk);
        repeat (offset) @(posedge clk);
        #(0.3);
        reg_rst_n = 1'b0;
        reg_resets++;
        assert_ns = $realtime;
        #(16.0);
        reg_rst_n = 1'b1;
      end
      begin
        // An acknowledge before the reset takes effect answers the request
        forever begin
          @(posedge reg_clk);
          if (first_edge_ns < 0.0)
            first_edge_ns = $realtime;
          if (reg_ack) begin
            acknowledged_before = 1'b1;
            data = reg_rdata;
            break;
          end
          if (assert_ns >= 0.0 && (!hold || reg_rst_n))
            break;
        end
        if (acknowledged_before) begin
          #(0.5);
          reg_req = 1'b0;
          wait_ack_low(transfer.address);
        end else begin
          if (!hold) begin
            #(0.5);
            reg_req = 1'b0;
          end
          while (!reg_rst_n)
            @(posedge reg_clk);
          if (hold) begin
            held_edges = 0;
            while (held_edges < REG_TIMEOUT && !acknowledged_after) begin
              @(posedge reg_clk);
              held_edges++;
              if (reg_ack) begin
                acknowledged_after = 1'b1;
                data = reg_rdata;
              end
            end
            #(0.5);
            reg_req = 1'b0;
            wait_ack_low(transfer.address);
          end
        end
      end
    join
    reg_lock = 1'b0;
    taken_before = first_edge_ns < assert_ns;

    // Next access at once: a stale acknowledge must not answer it
    probe_after_reg_reset();
    reg_read_word(TOP_STATUS, status);
    lost = status[1];
    if (lost)
      reg_write_word(TOP_STATUS, 32'h2);

    // Outcome: a held request is answered once, as lost if the core may have carried it out
    if (hold && !acknowledged_before && !acknowledged_after)
      report($sformatf("%s: held request never acknowledged after the reset", what));
    if (lost && !acknowledged_after)
      report($sformatf("%s: REQUEST_LOST set without a lost answer", what));
    if (lost && data !== 32'h0)
      report($sformatf("%s: lost request answered with %08x, expected 0", what, data));
    if (taken_before && acknowledged_after && !lost)
      report($sformatf("%s: request taken before the reset was answered after it without REQUEST_LOST", what));
    if (lost && first_edge_ns - assert_ns > 3.0 * 4.0)
      report($sformatf("%s: request first seen after the reset took effect was answered as lost", what));
    if (kind == KIND_READ && (acknowledged_before || acknowledged_after) && !lost && data !== transfer.class_before)
      report($sformatf("%s: read returned %08x, expected %08x", what, data, transfer.class_before));
    transfer_carried_out(kind, transfer, what, carried_out);
    if (transfer.is_write && !carried_out && (acknowledged_before || acknowledged_after || hold || taken_before))
      report($sformatf("%s: write not carried out", what));
    seen = $sformatf("%0.1f ns after", first_edge_ns - assert_ns);
    if (taken_before)
      seen = $sformatf("%0.1f ns before", assert_ns - first_edge_ns);
    answered = "never";
    if (acknowledged_before)
      answered = "before the reset";
    else if (lost)
      answered = "after it as lost";
    else if (acknowledged_after)
      answered = "after it";
    $display("%s: first seen %s the assertion, acknowledged %s, write carried out %0b", what, seen, answered,
             carried_out);
    if (acknowledged_before)
      reg_transfers_before++;
    else if (lost)
      reg_transfers_lost++;
    else if (acknowledged_after)
      reg_transfers_after++;
    else
      reg_transfers_dropped++;
  endtask

  // A request raised once the register reset has acted, then held past the release (taken
  // once after it) or dropped before the release (never taken)
  task automatic request_during_reg_reset(transfer_kind_e kind, int offset, bit hold);
    transfer_t transfer;
    logic [31:0] data;
    string what;
    bit acknowledged;
    bit carried_out;
    int waited;
    what = $sformatf("%s request raised during a register reset and dropped", kind.name());
    if (hold)
      what = $sformatf("%s request raised during a register reset and held", kind.name());
    prepare_transfer(kind, offset, transfer);
    take_idle_port();
    fork
      pulse_reg_reset(32.0);
      begin
        wait (!reg_rst_n);
        repeat (5) @(posedge reg_clk);
        #(0.5);
        raise_request(transfer.is_write, transfer.address, transfer.wdata);
        @(posedge reg_clk);
        if (!hold) begin
          #(0.5);
          reg_req = 1'b0;
        end
      end
    join
    if (reg_req !== hold)
      fatal($sformatf("%s: the reset ended before the request was raised", what));

    data = '0;
    acknowledged = 1'b0;
    waited = 0;
    if (hold) begin
      while (!acknowledged && waited < REG_TIMEOUT) begin
        @(posedge reg_clk);
        waited++;
        if (reg_ack) begin
          acknowledged = 1'b1;
          data = reg_rdata;
        end
      end
      #(0.5);
      reg_req = 1'b0;
      if (!acknowledged)
        report($sformatf("%s: no acknowledge after the reset", what));
      wait_ack_low(transfer.address);
    end else begin
      repeat (HOLD_EDGES) begin
        @(posedge reg_clk);
        if (reg_ack)
          acknowledged = 1'b1;
      end
      if (acknowledged)
        report($sformatf("%s: acknowledged", what));
    end
    reg_lock = 1'b0;

    if (kind == KIND_READ && acknowledged && data !== transfer.class_before)
      report($sformatf("%s: read returned %08x, expected %08x", what, data, transfer.class_before));
    transfer_carried_out(kind, transfer, what, carried_out);
    if (transfer.is_write && carried_out != hold)
      report($sformatf("%s: write carried out %0b", what, carried_out));
    $display("%s: acknowledged %0b, write carried out %0b", what, acknowledged, carried_out);
  endtask

  // A read of walker 0's CLASS held across reg_rst_n at its minimum length, raised a cycle
  // before the assertion (raise_edge -1), just after it (0) or just after its first or second
  // reg_clk edge. It must be answered exactly once, with its word or, where the core may have
  // carried it out, with 0 and REQUEST_LOST.
  task automatic held_read_across_reg_reset(int raise_edge);
    transfer_t transfer;
    logic [31:0] data;
    logic [31:0] status;
    string what;
    string answered;
    bit acknowledged;
    bit lost;
    int released_edges;
    realtime assert_ns;
    realtime release_ns;
    realtime ack_ns;
    what = $sformatf("read raised at edge %0d of a register reset and held", raise_edge);
    prepare_transfer(KIND_READ, 4 * (raise_edge + 1), transfer);
    take_idle_port();
    @(posedge reg_clk);
    if (raise_edge < 0) begin
      #(0.5);
      raise_request(1'b0, transfer.address, 32'h0);
      @(posedge reg_clk);
    end
    #(1.0 + real'($urandom_range(2000, 0)) / 1000.0);
    reg_rst_n = 1'b0;
    reg_resets++;
    assert_ns = $realtime;
    release_ns = assert_ns + 16.0;
    data = '0;
    acknowledged = 1'b0;
    ack_ns = -1.0;
    fork
      begin
        #(16.0);
        reg_rst_n = 1'b1;
      end
      begin
        if (raise_edge >= 0) begin
          repeat (raise_edge) @(posedge reg_clk);
          #(0.5);
          raise_request(1'b0, transfer.address, 32'h0);
        end
        released_edges = 0;
        while (!acknowledged && released_edges < 200) begin
          @(posedge reg_clk);
          if (reg_ack) begin
            acknowledged = 1'b1;
            data = reg_rdata;
            ack_ns = $realtime;
          end else if ($realtime > release_ns) begin
            released_edges++;
          end
        end
        #(0.5);
        reg_req = 1'b0;
      end
    join
    wait_ack_low(transfer.address);
    repeat (HOLD_EDGES) begin
      @(posedge reg_clk);
      if (reg_ack)
        report($sformatf("%s: acknowledged twice", what));
    end
    reg_lock = 1'b0;
    reg_read_word(TOP_STATUS, status);
    lost = status[1];
    if (lost)
      reg_write_word(TOP_STATUS, 32'h2);

    if (!acknowledged)
      report($sformatf("%s: no acknowledge in 200 reg_clk cycles after the release", what));
    else if (lost && data !== 32'h0)
      report($sformatf("%s: answered as lost with %08x, expected 0", what, data));
    else if (!lost && data !== transfer.class_before)
      report($sformatf("%s: returned %08x, expected %08x", what, data, transfer.class_before));
    if (raise_edge < 0 && acknowledged && ack_ns > release_ns && !lost)
      report($sformatf("%s: started before the reset and answered after it without REQUEST_LOST", what));
    answered = "never";
    if (acknowledged && ack_ns < release_ns)
      answered = "before the reset took effect";
    else if (lost)
      answered = "after the release as lost";
    else if (acknowledged)
      answered = "after the release with its word";
    if (acknowledged)
      $display("%s: acknowledged %s, %0.1f ns after the assertion", what, answered, ack_ns - assert_ns);
  endtask

  // A host that holds reg_req for a while after reg_ack, with reg_rst_n asserted in that time:
  // the answer it has seen must not be given again
  task automatic slow_host_across_reg_reset();
    logic [31:0] status;
    int waited;
    bit fell;
    take_idle_port();
    @(posedge reg_clk);
    #(0.5);
    raise_request(1'b0, TOP_ID, 32'h0);
    waited = 0;
    while (!reg_ack && waited < REG_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (!reg_ack)
      report("read before a register reset with a slow host got no acknowledge");
    #(1.0);
    pulse_reg_reset(16.0);
    fell = 1'b0;
    repeat (HOLD_EDGES) begin
      @(posedge reg_clk);
      if (!reg_ack)
        fell = 1'b1;
      else if (fell)
        report("read answered before a register reset was answered again after it");
    end
    #(0.5);
    reg_req = 1'b0;
    wait_ack_low(TOP_ID);
    reg_lock = 1'b0;
    reg_read_word(TOP_STATUS, status);
    if (status[1])
      report("REQUEST_LOST set by a register reset after the answer");
  endtask

  task automatic run_register_reset();
    logic [31:0] status;
    logic [31:0] data;
    int transfer_cycles;
    bit lost;
    load_case("register_reset");
    apply_phase_writes(0);
    set_traffic(2, 80, 0, 0);
    offer_phase(0);
    wait_drained();

    // Length of the longest undisturbed transfer (a write to all four walkers), so that
    // the resets cover every cycle of each kind
    reg_write_word(walker_address(ALL_WALKERS, CLASS_BASE + SPARE_BYTE), 32'h0);
    transfer_cycles = int'((last_ack_ns - last_request_ns) / (2.0 * clk_half_ns)) + 1;
    $display("register transfer to all walkers: %0d clk cycles from reg_req to reg_ack", transfer_cycles);
    for (int offset = 0; offset <= transfer_cycles + 2; offset++)
      case (offset % 3)
        0: reset_during_transfer(KIND_COMMIT, offset, 1'b0, lost);
        1: reset_during_transfer(KIND_CLASS, offset, 1'b0, lost);
        default: reset_during_transfer(KIND_READ, offset, 1'b0, lost);
      endcase

    // REQUEST_LOST is kept on the register side, where only reg_rst_n or a write clears it
    reset_during_transfer(KIND_COMMIT, 3, 1'b1, lost);
    if (!lost)
      report("no request was lost in the middle of a transfer");
    pulse_reg_reset(16.0);
    check_register(TOP_STATUS, 32'h0, 32'h2, "REQUEST_LOST after reg_rst_n");
    $display("register transfers across a core reset: %0d acknowledged before the release, %0d lost, %0d carried out after it",
             transfers_done_before, transfers_lost, transfers_after);
    reg_read_word(TOP_STATUS, status);
    if (status[1])
      report("REQUEST_LOST still set after it was cleared");
    while (!hdr_ready)
      @(posedge clk);
    apply_phase_writes(1);
    set_traffic(1, 85, 5, 20);
    offer_phase(1);
    wait_drained();

    // A held read across the register reset, then the reset in each cycle of the same
    // transfers, then requests raised while it acts
    for (int raise_edge = -1; raise_edge <= 2; raise_edge++)
      repeat (2) held_read_across_reg_reset(raise_edge);
    slow_host_across_reg_reset();
    for (int offset = 0; offset <= transfer_cycles + 2; offset++)
      reg_reset_during_transfer(transfer_kind_e'(offset % 3), offset, offset % 2 == 1);
    for (int kind = 0; kind < 3; kind++) begin
      request_during_reg_reset(transfer_kind_e'(kind), kind, 1'b1);
      request_during_reg_reset(transfer_kind_e'(kind), kind + 3, 1'b0);
    end
    $display("register transfers across a register reset: %0d acknowledged before it, %0d held and answered as lost, %0d taken after it, %0d dropped",
             reg_transfers_before, reg_transfers_lost, reg_transfers_after, reg_transfers_dropped);
  endtask

  // Scenario: every context of every walker at once

  task automatic run_chain_burst();
    load_case("chain_burst");
    apply_phase_writes(0);
    set_traffic(0, 100, 0, 0);
    offer_phase(1);
    wait_drained();
    set_traffic(0, 50, 5, 30);
    offer_phase(2);
    wait_drained();

    // Waves of long walks from alternating start states, each taking every context. A
    // walk of 64 bytes takes at least 256 cycles, so once as many headers as contexts
    // are taken, every context must hold one for a while.
    set_traffic(0, 100, 0, 0);
    for (int phase = 3; phase < phase_count; phase++) begin
      int start;
      start = accepted_count;
      offer_phase(phase);
      if (phase == 3) begin
        wait_accepted(start + total_contexts);
        idle(8);
        for (int walker = 0; walker < walker_count; walker++)
          check_register(walker_address(walker, WALKER_BUSY), (32'h1 << contexts_per_walker) - 1, '1,
                         "BUSY with every context given a long walk");
      end
      wait_drained();
    end
    if (max_in_flight < total_contexts)
      report($sformatf("only %0d walks at once, %0d contexts", max_in_flight, total_contexts));
    for (int walker = 0; walker < walker_count; walker++)
      check_register(walker_address(walker, WALKER_BUSY), 32'h0, '1, "BUSY after the drain");
    $display("walks at once: %0d of %0d contexts", max_in_flight, total_contexts);
  endtask

  // Scenario: walk bounds

  task automatic check_walk_errors(int expected_walks, string when);
    logic [31:0] status;
    logic [31:0] count;
    int total;
    total = 0;
    for (int walker = 0; walker < walker_count; walker++) begin
      reg_read_word(walker_address(walker, WALKER_STATUS), status);
      reg_read_word(walker_address(walker, WALKER_ERRORS), count);
      total += int'(count);
      if (status[0] !== (count != 0))
        report($sformatf("walker %0d %s: WALK_ERROR %0b with ERRORS %0d", walker, when, status[0], count));
    end
    $display("walks ended by a bound %s: %0d counted, %0d expected", when, total, expected_walks);
    if (total != expected_walks)
      report($sformatf("ERRORS add up to %0d %s, expected %0d", total, when, expected_walks));
  endtask

  task automatic clear_walk_errors();
    for (int walker = 0; walker < walker_count; walker++) begin
      reg_write_word(walker_address(walker, WALKER_STATUS), 32'h1);
      reg_write_word(walker_address(walker, WALKER_ERRORS), 32'h0);
    end
  endtask

  task automatic run_bounds();
    load_case("bounds");
    apply_phase_writes(0);
    check_walk_errors(0, "after reset");
    set_traffic(0, 100, 0, 0);
    error_misses = 0;
    offer_phase(1);
    wait_drained();
    check_walk_errors(error_misses, "after the bound breaks");
    clear_walk_errors();
    check_walk_errors(0, "after clearing");
    error_misses = 0;
    set_traffic(1, 70, 0, 0);
    offer_phase(2);
    wait_drained();

    // Long walks in contexts 0 to 2 of every walker, then start chains of nine
    // records in context 3
    apply_phase_writes(3);
    set_traffic(0, 100, 0, 0);
    offer_phase(3);
    wait_drained();
    check_walk_errors(error_misses, "after the later headers");

    // Rounds of a walk in every context, those of one context on a profile of 24 bytes
    // that is cut to 16 as soon as that context's headers are taken: their beat served
    // after the cut has no bytes, and a context that steps a byte from it enters a
    // state with a larger accept ID
    apply_phase_writes(4);
    for (int phase = 5; phase < phase_count - 4; phase += 3) begin
      apply_phase_writes(phase);
      offer_phase(phase);
      offer_phase(phase + 1);
      wait_accepted(accepted_count + phase_first_header[phase + 1] - phase_first_header[phase]);
      apply_phase_writes(phase + 2);
      wait_drained();
    end

    // FIELD0 rewritten from 5 to 20 bytes, then from 20 to 5, while headers of the
    // profile are dispatched and their beats served
    load_choices("bounds");
    field_rewrite_trials(phase_count - 4);
    field_rewrite_trials(phase_count - 2);
  endtask

  // Each trial offers a burst of headers at the full rate and raises the FIELD0 write
  // one cycle later after the first transfer than the trial before, then restores the
  // old length once every result is back. The bursts spread the write over the beat
  // jobs of every dispatch, whatever the front's latency. Every header must return one
  // of the model's results, one for each beat that may be the first to see the new
  // length; the result tells how many bytes were stepped.
  localparam int FLIP_BURST = 6;

  task automatic field_rewrite_trials(int phase);
    logic [47:0] rewrite;
    logic [47:0] restore;
    int trials;
    int seen [logic [23:0]];
    rewrite_writes(phase, rewrite, restore);
    apply_phase_writes(phase);
    set_traffic(0, 100, 0, 0);
    trials = (phase_first_header[phase + 1] - phase_first_header[phase]) / FLIP_BURST;
    for (int trial = 0; trial < trials; trial++) begin
      int first;
      int start;
      if (trial > 0)
        reg_write_word(restore[47:32], restore[31:0]);
      first = phase_first_header[phase] + trial * FLIP_BURST;
      start = accepted_count;
      offer_range(first, first + FLIP_BURST);
      wait_accepted(start + 1);
      while (cycle < accept_cycle[first] + trial)
        @(posedge clk);
      reg_write_word(rewrite[47:32], rewrite[31:0]);
      wait_drained();
      for (int i = first; i < first + FLIP_BURST; i++)
        seen[result_of[i]] = seen.exists(result_of[i]) ? seen[result_of[i]] + 1 : 1;
    end
    foreach (seen[result])
      $display("FIELD0 %0d to %0d bytes: result %06x for %0d headers", restore[14:8], rewrite[14:8],
               result, seen[result]);
  endtask

  // Scenario: all header slots in use, then reuse

  task automatic run_front_full();
    int taken;
    load_case("front_full");
    apply_phase_writes(0);
    clear_counters();
    set_traffic(0, 0, 0, 0);
    offer_phase(1);
    wait_sent();
    taken = accepted_count;
    offer(phase_first_header[2], 1'b0);
    idle(200);
    if (accepted_count != taken)
      report("a header was taken with all 64 slots in use");
    check_register(FRONT_SLOTS, 32'd64, 32'h7F, "SLOTS with every slot in use");
    set_traffic(0, 70, 0, 0);
    offer_range(phase_first_header[2] + 1, phase_first_header[3]);
    wait_drained();
    check_counters();
    check_register(FRONT_SLOTS, 32'd0, 32'h7F, "SLOTS after the drain");
  endtask

  // Scenario: flushes at many offsets, and new tables behind a flush

  function automatic bit flush_only(int phase);
    if (phase >= phase_count || phase_first_write[phase + 1] == phase_first_write[phase])
      return 1'b0;
    for (int w = phase_first_write[phase]; w < phase_first_write[phase + 1]; w++)
      if (!is_flush(w))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic apply_flush_writes(int phase);
    for (int w = phase_first_write[phase]; w < phase_first_write[phase + 1]; w++) begin
      reg_write_word(register_mem[w][47:32], register_mem[w][31:0]);
      if (last_request_edges > FLUSH_ACK_LIMIT)
        report($sformatf("FLUSH write took %0d reg_clk cycles", last_request_edges));
    end
  endtask

  task automatic run_flush();
    logic [31:0] status;
    int fill_latency;
    load_case("flush");
    apply_phase_writes(0);
    set_traffic(0, 100, 0, 0);
    fill_latency = -1;
    for (int phase = 0; phase < phase_count; phase++) begin
      int first;
      first = phase_first_header[phase];
      if (phase == phase_count - 1) begin
        // Fills held for a sweep overflow the queue of eight and are counted
        wait_drained();
        clear_counters();
        apply_flush_writes(phase);
        offer_phase(phase);
        wait_drained();
        reg_read_word(TOP_FILL_DROPS, status);
        $display("FILL_DROPS %0d of %0d fills held for the sweep", status, phase_first_header[phase + 1] - first);
        if (status != phase_first_header[phase + 1] - first - FILL_QUEUE_DEPTH)
          report($sformatf("FILL_DROPS reads %0d after %0d walks ended during a sweep, with %0d fills queued",
                           status, phase_first_header[phase + 1] - first, FILL_QUEUE_DEPTH));
        check_register(16'h0007, 32'h0, '1, "unused top offset beside FILL_DROPS");
        continue;
      end
      if (phase == phase_count - 2) begin
        // A second flush while the last one's sweep still holds the fills of its headers;
        // once this sweep is over, those flows must miss
        wait_drained();
        reg_read_word(TOP_STATUS, status);
        if (!status[0])
          $display("note: the sweep had ended before the second flush");
        apply_flush_writes(phase);
        wait_flush_done();
        offer_phase(phase);
        continue;
      end
      if (!((phase == 0 || flush_only(phase)) && phase_first_header[phase + 1] - first == 9)) begin
        // After the series: drain, write (new tables, then a flush), send at once
        wait_drained();
        apply_phase_writes(phase);
        offer_phase(phase);
        continue;
      end

      // New flows G, then, once the sweep is over, the fill flow F alone
      offer_range(first, first + 4);
      wait_drained();
      wait_flush_done();
      idle(24);
      offer(first + 4, 1'b0);
      wait_accepted(accepted_count + 1);
      if (phase > 0 && fill_latency > 0 && flush_only(phase + 1)) begin
        int offset;
        longint taken;
        // The next flush is raised at a new offset from F's transfer, around its fill,
        // while the G flows are looked up again
        offset = fill_latency - 22 + (phase - 1);
        taken = accept_cycle[first + 4];
        fork
          begin
            while (cycle < taken + offset)
              @(posedge clk);
            apply_flush_writes(phase + 1);
          end
          begin
            while (cycle < taken + offset - 8)
              @(posedge clk);
            offer_range(first + 5, first + 9);
          end
        join
        wait_drained();
      end else begin
        offer_range(first + 5, first + 9);
        wait_drained();
        if (fill_latency < 0)
          fill_latency = int'(latency_of[first + 4]);
        if (flush_only(phase + 1)) begin
          apply_flush_writes(phase + 1);
          reg_read_word(TOP_STATUS, status);
          if (!status[0])
            report("FLUSH_BUSY clear right after a flush");
        end
      end
    end
    wait_drained();
    wait_flush_done();
    $display("fill walk %0d cycles; flushes raised from %0d cycles after its transfer, one cycle later each time",
             fill_latency, fill_latency - 22);
  endtask

  // Scenario: table writes during traffic, rewritten SRAM words, cache set conflicts


  task automatic rewrite_and_read_back();
    logic [31:0] data;
    for (int value = 0; value < 2; value++) begin
      logic [31:0] word;
      word = value == 0 ? 32'hA5C3_0F96 : 32'h5A3C_F069;
      reg_write_word(walker_address(ALL_WALKERS, CLASS_BASE + SPARE_BYTE + 3), word);
      for (int walker = 0; walker < walker_count; walker++)
        check_register(walker_address(walker, CLASS_BASE + SPARE_BYTE + 3), word, '1, "rewritten CLASS word");
    end
    // Each bank in one walker: the second staging proves that FETCH reads the bank
    for (int bank = 0; bank < 4; bank++) begin
      int state;
      logic [127:0] first;
      logic [127:0] second;
      state = bank * 256 + SPARE_STATE + 15;
      first = spare_record(bank + 20, 0);
      first[97:88] = 10'h3FF;
      first[98] = 1'b1;
      second = spare_record(bank + 20, 1);
      second[97:88] = 10'h155;
      for (int word = 0; word < 4; word++)
        reg_write_word(walker_address(ALL_WALKERS, STAGE_BASE + word), first[32 * word +: 32]);
      reg_write_word(walker_address(ALL_WALKERS, COMMIT), 32'(state));
      for (int word = 0; word < 4; word++)
        reg_write_word(walker_address(ALL_WALKERS, STAGE_BASE + word), second[32 * word +: 32]);
      reg_write_word(walker_address(bank, FETCH), 32'(state));
      for (int word = 0; word < 4; word++)
        check_register(walker_address(bank, STAGE_BASE + word), first[32 * word +: 32], '1,
                       $sformatf("record %03x word %0d", state, word));
      for (int word = 0; word < 4; word++)
        reg_write_word(walker_address(ALL_WALKERS, STAGE_BASE + word), second[32 * word +: 32]);
      reg_write_word(walker_address(ALL_WALKERS, COMMIT), 32'(state));
      reg_write_word(walker_address(bank, FETCH), 32'(state));
      for (int word = 0; word < 4; word++)
        check_register(walker_address(bank, STAGE_BASE + word), second[32 * word +: 32], '1,
                       $sformatf("rewritten record %03x word %0d", state, word));
    end
  endtask

  task automatic run_table_writes();
    load_case("table_writes");
    apply_phase_writes(0);
    set_traffic(6, 80, 5, 20);
    fork
      begin
        apply_phase_writes(1);
        read_back_table_writes();
      end
      offer_phase(1);
    join
    wait_drained();
    $display("table writes and their read-back ended at %0.1f ns, the traffic at %0.1f ns",
             read_back_end_ns, result_time[results_seen - 1]);
  endtask

  realtime read_back_end_ns = 0;

  // Class words and records of the phase read back, still under traffic
  task automatic read_back_table_writes();
    logic [31:0] staged [4];
    int commits;
    for (int w = phase_first_write[1]; w < phase_first_write[2]; w++)
      if (register_mem[w][47:44] == 4'h6 && register_mem[w][43:32] < 12'h100)
        check_register(walker_address(w % 4, int'(register_mem[w][43:32])), register_mem[w][31:0], '1,
                       "CLASS word written during traffic");

    // Records committed during traffic, fetched back in two walkers each
    staged = '{default: 32'h0};
    commits = 0;
    for (int w = phase_first_write[1]; w < phase_first_write[2]; w++) begin
      logic [11:0] offset;
      offset = register_mem[w][43:32];
      if (register_mem[w][47:44] != 4'h6)
        continue;
      if (offset >= STAGE_BASE && offset < STAGE_BASE + 4)
        staged[offset - STAGE_BASE] = register_mem[w][31:0];
      if (offset == COMMIT) begin
        for (int copy = 0; copy < 2; copy++) begin
          int walker;
          walker = (commits + 2 * copy) % 4;
          reg_write_word(walker_address(walker, FETCH), register_mem[w][31:0]);
          for (int word = 0; word < 4; word++)
            check_register(walker_address(walker, STAGE_BASE + word), staged[word], '1,
                           $sformatf("record %03x written during traffic", register_mem[w][9:0]));
        end
        commits++;
      end
    end
    read_back_end_ns = $realtime;
  endtask

  task automatic run_sram_rewrite();
    int first;
    int sets;
    load_case("sram_rewrite");
    apply_phase_writes(0);
    rewrite_and_read_back();
    set_traffic(0, 70, 0, 0);
    offer_phase(1);
    wait_drained();

    // Sets after a flush, one step of every set after the other (each set's headers
    // are 4 * sets cycles apart): A B C D fill the four ways, hit in that order, E F G H
    // take four different victims (four in a row of a tree pseudo-LRU), and A B C D miss
    wait_drained();
    clear_counters();
    set_traffic(0, 100, 0, 0);
    apply_phase_writes(2);
    wait_flush_done();
    first = phase_first_header[2];
    sets = (phase_first_header[3] - first) / 16;
    offer_phase(2);
    wait_drained();
    check_register(TOP_FILL_DROPS, 32'h0, '1, "FILL_DROPS with one fill every four cycles");
    for (int i = 0; i < 16 * sets; i++) begin
      int step;
      step = i / sets;
      if (step >= 4 && step < 8 && !hit_of[first + i])
        report($sformatf("pseudo-LRU step %0d, set %0d: missed a way filled in step %0d", step, i % sets, step - 4));
      if (step >= 12 && hit_of[first + i])
        report($sformatf("pseudo-LRU step %0d, set %0d: hit a way that four later fills replaced", step, i % sets));
    end

    // Every header byte through every beat lane, the same with complemented bytes,
    // then after a flush the key pairs one partial remainder bit apart
    for (int phase = 3; phase < phase_count; phase++) begin
      wait_drained();
      apply_phase_writes(phase);
      wait_flush_done();
      offer_phase(phase);
    end
  endtask

  // Offsets and regions that hold no register read as 0 and ignore writes
  task automatic check_unused();
    logic [15:0] unused [8] = '{16'h0007, 16'h0FFF, 16'h1007, 16'h1101, 16'h2406, 16'h5803, 16'h7000, 16'hF123};
    foreach (unused[k])
      reg_write_word(unused[k], 32'hFFFFFFFF);
    foreach (unused[k])
      check_register(unused[k], 32'h0, '1, "unused register");
    check_register(walker_address(ALL_WALKERS, CLASS_BASE), 32'h0, '1, "read of the all-walkers region");
  endtask

  // Scenario: disabled profiles alone at the head and at full rate

  task automatic run_disabled_profile();
    load_case("disabled_profile");
    apply_phase_writes(0);
    for (int w = phase_first_write[0]; w < phase_first_write[1]; w++)
      if (register_mem[w][47:44] == 4'h1)
        check_register(register_mem[w][47:32], register_mem[w][31:0], '1, "profile word");
    check_unused();
    clear_counters();
    set_traffic(0, 100, 0, 0);
    for (int i = phase_first_header[1]; i < phase_first_header[2]; i++) begin
      send_alone(i);
      $display("header %0d alone: result after %0d cycles", i, latency_of[i]);
    end
    set_traffic(0, 70, 5, 20);
    offer_phase(2);
    wait_drained();
    apply_phase_writes(3);
    offer_phase(3);
    wait_drained();
    check_counters();
  endtask

  // Scenario: continuation-heavy workload, loop bound, a chain under bank load

  task automatic run_continuations();
    int first;
    int count;
    int a_first;
    int b_first;
    load_case("continuations");
    if (phase_count < 8)
      fatal("continuations case needs eight phases");
    apply_phase_writes(0);
    set_traffic(0, 100, 0, 0);

    first = results_seen;
    count = phase_first_header[2] - phase_first_header[1];
    offer_phase(1);
    wait_drained();
    steady_window(first, count, phase_first_header[2] - 1, 2 * total_contexts,
                  "walk_bytes_per_cycle_continuations");

    // Pairs sent alone: the extra eight bytes cost at most 5 cycles each plus one per record
    for (int i = phase_first_header[2]; i + 1 < phase_first_header[3]; i += 2) begin
      longint limit;
      longint extra;
      send_alone(i);
      send_alone(i + 1);
      extra = longint'(expected_mem[i + 1][43:36]) - longint'(expected_mem[i][43:36]);
      limit = 5 * extra + longint'(expected_mem[i + 1][29:24]);
      $display("loop pair %0d and %0d bytes: %0d and %0d cycles, %0d continuation records, limit %0d",
               expected_mem[i][43:36], expected_mem[i + 1][43:36], latency_of[i], latency_of[i + 1],
               expected_mem[i + 1][29:24], limit);
      if (latency_of[i + 1] - latency_of[i] > limit)
        report($sformatf("headers %0d and %0d: %0d extra cycles for %0d bytes, more than %0d",
                         i, i + 1, latency_of[i + 1] - latency_of[i], extra, limit));
    end

    // The same walks with 32 and 48 bytes, each time beside the same fillers
    a_first = phase_first_header[3];
    b_first = phase_first_header[4];
    offer_phase(3);
    wait_drained();
    idle(32);
    apply_phase_writes(4);
    wait_flush_done();
    idle(64);
    offer_phase(4);
    wait_drained();
    for (int j = 0; j < phase_first_header[4] - phase_first_header[3]; j++) begin
      longint extra;
      longint limit;
      extra = longint'(expected_mem[b_first + j][43:36]) - longint'(expected_mem[a_first + j][43:36]);
      if (extra > 0) begin
        limit = 5 * extra + longint'(expected_mem[b_first + j][29:24]);
        $display("chain walk %0d: %0d and %0d cycles for %0d extra bytes, limit %0d", j,
                 latency_of[a_first + j], latency_of[b_first + j], extra, limit);
        if (latency_of[b_first + j] - latency_of[a_first + j] > limit)
          report($sformatf("chain walk %0d under bank load: %0d extra cycles for %0d bytes, more than %0d",
                           j, latency_of[b_first + j] - latency_of[a_first + j], extra, limit));
      end
    end

    // Bank pairs: chains that alternate between the pairs, a start state that byte
    // steps read too, then byte-step chains in bank 0 beside start chains from bank 1.
    // The records of these phases are fetched throughout, in every walker.
    apply_phase_writes(5);
    for (int phase = 5; phase < 8; phase++) begin
      fork
        offer_phase(phase);
        fetch_during_walks(5, phase == 7);
      join
      wait_drained();
    end
    $display("FETCH during walks: %0d records read back", fetches_checked);
  endtask

  // Records of one phase's writes fetched in turn, each from the next walker, while
  // headers walk, and compared with the record as committed (bits 127:99 read as 0).
  // The last call goes on until every record has been fetched once.
  int fetches_checked = 0;

  task automatic fetch_during_walks(int phase, bit last_phase);
    logic [127:0] committed [int];
    logic [127:0] staged;
    logic [127:0] readback;
    int states [$];
    staged = '0;
    for (int w = 0; w < phase_first_write[phase + 1]; w++) begin
      logic [11:0] offset;
      offset = register_mem[w][43:32];
      if (register_mem[w][47:44] != 4'h6)
        continue;
      if (offset >= STAGE_BASE && offset < STAGE_BASE + 4)
        staged[32 * (offset - STAGE_BASE) +: 32] = register_mem[w][31:0];
      if (offset == COMMIT) begin
        committed[int'(register_mem[w][9:0])] = staged;
        if (w >= phase_first_write[phase])
          states.push_back(int'(register_mem[w][9:0]));
      end
    end
    while (send_queue.size() > 0 || hdr_valid || pending_index.size() > 0
           || (last_phase && fetches_checked < states.size())) begin
      int state;
      int walker;
      state = states[fetches_checked % states.size()];
      walker = fetches_checked % walker_count;
      reg_write_word(walker_address(walker, FETCH), 32'(state));
      for (int word = 0; word < 4; word++) begin
        logic [31:0] data;
        reg_read_word(walker_address(walker, STAGE_BASE + word), data);
        readback[32 * word +: 32] = data;
      end
      if (readback !== {29'h0, committed[state][98:0]})
        report($sformatf("FETCH of record %03x in walker %0d during walks reads %032x, expected %032x",
                         state, walker, readback, {29'h0, committed[state][98:0]}));
      fetches_checked++;
    end
  endtask

  // Watchdog

  initial begin
    real limit_ns;
    limit_ns = 60000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    report($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
    finish_run();
  end

  // Run selection

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    $display("run %s", test_name);
    start_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "resets": run_resets();
      "register_reset": run_register_reset();
      "chain_burst": run_chain_burst();
      "bounds": run_bounds();
      "front_full": run_front_full();
      "flush": run_flush();
      "table_writes": run_table_writes();
      "continuations": run_continuations();
      "sram_rewrite": run_sram_rewrite();
      "disabled_profile": run_disabled_profile();
      default: report($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    idle(16);
    finish_run();
  end

endmodule
