`timescale 1ns/1ps

// Bench of the front partition alone, checking the beats at its east port
module front_tb;

  // Case file limits
  localparam int MAX_HEADERS = 1024;
  localparam int MAX_WRITES = 1024;
  localparam int MAX_PHASES = 16;
  localparam int MAX_BEATS = 4096;

  // Waits, in cycles, that bound what the port must do and are far beyond it
  localparam int RESPONSE_LIMIT = 64;
  localparam int HEADER_LIMIT = 256;
  localparam int BEAT_LIMIT = 400;
  localparam int QUIET_CYCLES = 48;
  localparam int REWRITE_OFFSETS = 32;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [511:0] hdr_data = '0;
  logic [3:0] hdr_profile = '0;
  logic [11:0] hdr_seq = '0;
  logic header_enable = 1'b1;
  logic key_valid;
  logic [31:0] key_hash;
  logic [5:0] key_slot;
  logic [3:0] key_profile;
  logic [11:0] key_seq;
  logic [9:0] key_start_state;
  logic key_enable;
  logic retire_valid = 1'b0;
  logic [5:0] retire_slot = '0;
  logic dispatch_valid = 1'b0;
  logic [1:0] dispatch_walker = '0;
  logic [3:0] dispatch_context = '0;
  logic [5:0] dispatch_slot = '0;
  logic [9:0] dispatch_start_state = '0;
  logic config_valid = 1'b0;
  logic config_write = 1'b0;
  logic [15:0] config_address = '0;
  logic [31:0] config_wdata = '0;
  logic config_response_valid;
  logic [31:0] config_response_rdata;
  logic east_dispatch_valid;
  logic [1:0] east_dispatch_walker;
  logic [3:0] east_dispatch_context;
  logic [5:0] east_dispatch_slot;
  logic [9:0] east_dispatch_start_state;
  logic east_beat_valid;
  logic [1:0] east_beat_walker;
  logic [3:0] east_beat_context;
  logic [2:0] east_beat_index;
  logic [63:0] east_beat_data;
  logic [3:0] east_beat_count;
  logic east_beat_last;
  logic east_beat_request_valid = 1'b0;
  logic [1:0] east_beat_request_walker = '0;
  logic [3:0] east_beat_request_context = '0;
  logic [5:0] east_beat_request_slot = '0;
  logic [2:0] east_beat_request_index = '0;

  dfa_front dut (.*);

  // Clock from +period_ns
  initial begin
    real period_ns;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Case files
  `include "case_files.svh"
  logic [95:0] beat_mem [0:MAX_BEATS];
  int beat_count = 0;
  int first_beat [0:MAX_HEADERS];

  // Run state
  int errors = 0;
  longint cycle = 0;
  bit finished = 1'b0;
  int beats_seen = 0;
  int short_beats = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("front beats: %0d beats, %0d of them with fewer than 8 bytes, %0d errors", beats_seen,
             short_beats, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // Inputs change a tenth of a nanosecond after the edge, as a register output would,
  // because the front's input registers are clock gated by the valid bits themselves
  task automatic step();
    @(posedge clk);
    #(0.1);
  endtask

  // Case loading

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name};
    if (!read_case(folder)) begin
      report($sformatf("case %s: counts are missing or too large", folder));
      finish_run();
    end
    $readmemh({folder, "/beats.hex"}, beat_mem);
    beat_count = int'(beat_mem[0]);
    for (int h = 0; h <= header_count; h++)
      first_beat[h] = beat_count + 1;
    for (int b = beat_count; b >= 1; b--)
      first_beat[int'(beat_mem[b][95:80])] = b;
    $display("case %s: %0d writes, %0d headers, %0d expected beats", name, write_count, header_count,
             beat_count);
  endtask

  // Expected beat k of a header in one set (0 as written, 1 as rewritten); a beat that
  // the case does not list has no bytes and last set
  function automatic logic [95:0] expected_beat(int header, int set, int k);
    for (int b = first_beat[header]; b <= beat_count && int'(beat_mem[b][95:80]) == header; b++)
      if (int'(beat_mem[b][79:76]) == set && int'(beat_mem[b][75:72]) == k)
        return beat_mem[b];
    return {16'(header), 4'(set), 4'(k), 4'h0, 4'h1, 64'h0};
  endfunction

  // Configuration bus: one request, answered by one response pulse

  task automatic config_access(logic [47:0] request);
    int waited;
    step();
    config_valid = 1'b1;
    config_write = 1'b1;
    config_address = request[47:32];
    config_wdata = request[31:0];
    step();
    config_valid = 1'b0;
    waited = 0;
    while (!config_response_valid) begin
      step();
      waited++;
      if (waited > RESPONSE_LIMIT) begin
        report($sformatf("no response to the write of %04x", request[47:32]));
        finish_run();
      end
    end
  endtask

  task automatic apply_writes(int phase);
    for (int w = phase_first_write[phase]; w < phase_first_write[phase + 1]; w++)
      config_access(register_mem[w]);
  endtask

  // Headers: offered until taken, then the key message names the slot

  int key_slots [$];

  always @(posedge clk)
    if (key_valid)
      key_slots.push_back(int'(key_slot));

  task automatic send_header(int header, output int slot);
    int waited;
    bit taken;
    step();
    hdr_valid = 1'b1;
    {hdr_profile, hdr_seq, hdr_data} = header_mem[header];
    waited = 0;
    do begin
      @(posedge clk);
      taken = hdr_ready;
      #(0.1);
      waited++;
      if (waited > HEADER_LIMIT) begin
        report($sformatf("header %0d was never taken", header));
        finish_run();
      end
    end while (!taken);
    hdr_valid = 1'b0;
    while (key_slots.size() == 0)
      step();
    slot = key_slots.pop_front();
  endtask

  task automatic retire(int count);
    repeat (count) begin
      step();
      retire_valid = 1'b1;
      step();
      retire_valid = 1'b0;
    end
  endtask

  // Walks in flight, one for each walker and context: the header, its slot, the next
  // beat index, whether the last beat has come, and which beat set it may follow
  typedef struct {
    bit active;
    int header;
    int slot;
    int next_index;
    bit ended;
    bit rewritten;
    bit new_seen;
    int first_new;
    longint last_beat_cycle;
  } walk_t;

  walk_t walks [4][6];
  int request_queue [$];

  task automatic dispatch(int header, int slot, int walker, int context_id, bit rewritten);
    walks[walker][context_id] = '{1'b1, header, slot, 0, 1'b0, rewritten, 1'b0, -1, cycle};
    step();
    dispatch_valid = 1'b1;
    dispatch_walker = 2'(walker);
    dispatch_context = 4'(context_id);
    dispatch_slot = 6'(slot);
    dispatch_start_state = 10'(header);
    step();
    dispatch_valid = 1'b0;
  endtask

  function automatic bit walks_ended();
    for (int w = 0; w < 4; w++)
      for (int c = 0; c < 6; c++)
        if (walks[w][c].active && !walks[w][c].ended)
          return 1'b0;
    return 1'b1;
  endfunction

  // Beat requests, one a cycle, as a context makes them: beat k + 2 once beat k + 1
  // has come without last
  initial forever begin
    step();
    east_beat_request_valid = 1'b0;
    if (request_queue.size() > 0) begin
      int code;
      int walker;
      int context_id;
      code = request_queue.pop_front();
      walker = code / 64;
      context_id = (code / 8) % 8;
      east_beat_request_valid = 1'b1;
      east_beat_request_walker = 2'(walker);
      east_beat_request_context = 4'(context_id);
      east_beat_request_slot = 6'(walks[walker][context_id].slot);
      east_beat_request_index = 3'(code % 8);
    end
  end

  // East port: each beat against the expected beat of its walk. A beat of a rewritten
  // walk may follow either set, and once one has followed only the new fields every
  // later beat must follow them too.
  always @(posedge clk) begin
    if (east_beat_valid) begin
      walk_t walk;
      logic [95:0] old_beat;
      logic [95:0] new_beat;
      bit is_old;
      bit is_new;
      int w;
      int c;
      w = int'(east_beat_walker);
      c = int'(east_beat_context);
      beats_seen++;
      if (east_beat_count < 4'd8)
        short_beats++;
      for (int j = 0; j < 8; j++)
        if (j >= int'(east_beat_count) && east_beat_data[8 * j +: 8] != 8'h00)
          report($sformatf("beat %0d to walker %0d context %0d: byte %0d past the count of %0d is %02x",
                           east_beat_index, w, c, j, east_beat_count, east_beat_data[8 * j +: 8]));
      if (c >= 6 || !walks[w][c].active || walks[w][c].ended)
        report($sformatf("beat %0d to walker %0d context %0d, which has no beat to come", east_beat_index,
                         w, c));
      else begin
        walk = walks[w][c];
        if (int'(east_beat_index) != walk.next_index)
          report($sformatf("header %0d: beat %0d came where beat %0d was next", walk.header,
                           east_beat_index, walk.next_index));
        old_beat = expected_beat(walk.header, 0, int'(east_beat_index));
        new_beat = expected_beat(walk.header, 1, int'(east_beat_index));
        is_old = !walk.new_seen && {east_beat_count, 3'b000, east_beat_last, east_beat_data} === old_beat[71:0];
        is_new = walk.rewritten
                 && {east_beat_count, 3'b000, east_beat_last, east_beat_data} === new_beat[71:0];
        if (!is_old && !is_new)
          report($sformatf("header %0d beat %0d: count %0d last %0b data %016x, expected count %0d last %0b data %016x%s",
                           walk.header, east_beat_index, east_beat_count, east_beat_last, east_beat_data,
                           old_beat[71:68], old_beat[64], old_beat[63:0],
                           walk.rewritten ? $sformatf(" or count %0d last %0b data %016x", new_beat[71:68],
                                                      new_beat[64], new_beat[63:0]) : ""));
        if (is_new && !is_old && !walk.new_seen) begin
          walk.new_seen = 1'b1;
          walk.first_new = int'(east_beat_index);
        end
        walk.next_index++;
        walk.ended = east_beat_last;
        walk.last_beat_cycle = cycle;
        if (!east_beat_last && east_beat_index != 3'd0 && east_beat_index < 3'd7)
          request_queue.push_back(64 * w + 8 * c + int'(east_beat_index) + 1);
        walks[w][c] = walk;
      end
    end
  end

  // Waits until every walk has its last beat, then QUIET_CYCLES more in which no beat
  // may come, since beat 1 follows beat 0 without a request
  task automatic wait_beats_done(string what);
    longint start;
    start = cycle;
    while (!walks_ended()) begin
      @(posedge clk);
      if (cycle - start > BEAT_LIMIT) begin
        for (int w = 0; w < 4; w++)
          for (int c = 0; c < 6; c++)
            if (walks[w][c].active && !walks[w][c].ended)
              report($sformatf("%s: header %0d has beat %0d still to come", what, walks[w][c].header,
                               walks[w][c].next_index));
        finish_run();
      end
    end
    repeat (QUIET_CYCLES) @(posedge clk);
    for (int w = 0; w < 4; w++)
      for (int c = 0; c < 6; c++)
        walks[w][c].active = 1'b0;
  endtask

  // Scans of many lengths, a burst of headers at a time in every context
  task automatic run_lengths(int phase);
    int first;
    int last;
    first = phase_first_header[phase];
    last = phase_first_header[phase + 1];
    for (int group = first; group < last; group += 24) begin
      int count;
      count = 0;
      for (int h = group; h < group + 24 && h < last; h++) begin
        int slot;
        send_header(h, slot);
        dispatch(h, slot, count % 4, (count / 4) % 6, 1'b0);
        count++;
      end
      wait_beats_done("scan lengths");
      retire(count);
    end
  endtask

  // FIELD0 rewritten around one dispatch: the write raised offset cycles after the
  // cycle of the dispatch less four, for every offset up to REWRITE_OFFSETS, so that
  // it lands before, between and after the beat jobs of the dispatch
  int split_seen [int];

  task automatic run_rewrites(int phase);
    logic [47:0] rewrite;
    logic [47:0] restore;
    rewrite_writes(phase, rewrite, restore);
    apply_writes(phase);
    split_seen.delete();
    for (int h = phase_first_header[phase]; h < phase_first_header[phase + 1]; h++) begin
      int slot;
      int offset;
      offset = (h - phase_first_header[phase]) % REWRITE_OFFSETS;
      send_header(h, slot);
      fork
        begin
          repeat (4) @(posedge clk);
          dispatch(h, slot, 1, 2, 1'b1);
        end
        begin
          repeat (offset) @(posedge clk);
          config_access(rewrite);
        end
      join
      wait_beats_done($sformatf("FIELD0 %0d to %0d bytes, write %0d cycles from the dispatch less four",
                                restore[14:8], rewrite[14:8], offset));
      split_seen[walks[1][2].first_new] = split_seen.exists(walks[1][2].first_new)
                                          ? split_seen[walks[1][2].first_new] + 1 : 1;
      config_access(restore);
      retire(1);
    end
    foreach (split_seen[k])
      $display("FIELD0 %0d to %0d bytes: %0d headers whose %s", restore[14:8], rewrite[14:8], split_seen[k],
               k < 0 ? "beats all matched the old fields" : $sformatf("first beat of the new fields was beat %0d", k));
  endtask

  // Watchdog
  initial begin
    #(200000.0);
    report("watchdog: the run did not end within 200 us");
    finish_run();
  end

  initial begin
    load_case("front_beats");
    repeat (8) step();
    rst_n = 1'b1;
    repeat (8) step();
    apply_writes(0);
    run_lengths(1);
    run_rewrites(2);
    run_rewrites(4);
    repeat (16) @(posedge clk);
    finish_run();
  end

endmodule
