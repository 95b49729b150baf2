// Beat server: serves one beat job a cycle, the pushed beats of a dispatch
// (beat 0, then beat 1) ahead of requested ones. Five stages map the beat's
// eight scan positions to header bytes, and the slot's SRAM read goes out with
// the last. A lane register beside each staging SRAM then takes each beat
// byte that lies in that SRAM, and the beat leaves as the OR of the two lanes.
module front_beat_server
  import dfa_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // Dispatch queue head
  input  logic                      dispatch_ready,
  input  logic [WALKER_W-1:0]       dispatch_walker,
  input  logic [CONTEXT_W-1:0]      dispatch_context,
  input  logic [SLOT_W-1:0]         dispatch_slot,
  output logic                      dispatch_pop,

  // Request queue head
  input  logic                      request_ready,
  input  logic [WALKER_W-1:0]       request_walker,
  input  logic [CONTEXT_W-1:0]      request_context,
  input  logic [SLOT_W-1:0]         request_slot,
  input  logic [BEAT_INDEX_W-1:0]   request_index,
  output logic                      request_pop,

  // Header SRAMs
  input  logic                      sram_busy,
  output logic                      read_enable,
  output logic [SLOT_W-1:0]         read_slot,
  input  logic [HEADER_W-1:0]       read_data,

  // Slot profile and profile fields
  output logic [SLOT_W-1:0]         lookup_slot,
  input  logic [PROFILE_W-1:0]      lookup_profile,
  output logic [PROFILE_W-1:0]      field_profile,
  input  logic [FIELD_OFFSET_W-1:0] field_offset [SCAN_FIELDS],
  input  logic [FIELD_LENGTH_W-1:0] field_length [SCAN_FIELDS],

  // Beat to walker 0
  output logic                      east_beat_valid,
  output logic [WALKER_W-1:0]       east_beat_walker,
  output logic [CONTEXT_W-1:0]      east_beat_context,
  output logic [BEAT_INDEX_W-1:0]   east_beat_index,
  output logic [BEAT_W-1:0]         east_beat_data,
  output logic [BEAT_COUNT_W-1:0]   east_beat_count,
  output logic                      east_beat_last
);

  localparam int SUM_W = FIELD_LENGTH_W + 2;

  typedef struct packed {
    logic [WALKER_W-1:0]     walker;
    logic [CONTEXT_W-1:0]    context_id;
    logic [SLOT_W-1:0]       slot;
    logic [BEAT_INDEX_W-1:0] index;
    logic                    conditional;
  } job_t;

  logic advance;
  assign advance = !sram_busy;

  // Job select, pushed beats first
  logic second_beat;
  logic issue;
  job_t job_next;

  assign issue = advance & (dispatch_ready | request_ready);
  assign dispatch_pop = advance & dispatch_ready & second_beat;
  assign request_pop = advance & !dispatch_ready & request_ready;

  always_comb begin
    if (dispatch_ready) begin
      job_next.walker = dispatch_walker;
      job_next.context_id = dispatch_context;
      job_next.slot = dispatch_slot;
      job_next.index = BEAT_INDEX_W'(second_beat);
      job_next.conditional = second_beat;
    end else begin
      job_next.walker = request_walker;
      job_next.context_id = request_context;
      job_next.slot = request_slot;
      job_next.index = request_index;
      job_next.conditional = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_beat <= 1'b0;
    end else if (advance & dispatch_ready) begin
      second_beat <= !second_beat;
    end
  end

  // Stage valids; every stage up to the SRAM read holds while the port is busy
  logic job_valid;
  logic profile_valid;
  logic fields_valid;
  logic sums_valid;
  logic select_valid;
  logic pick_valid;
  logic lane_valid;
  logic kill;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_valid <= 1'b0;
      profile_valid <= 1'b0;
      fields_valid <= 1'b0;
      sums_valid <= 1'b0;
      select_valid <= 1'b0;
      pick_valid <= 1'b0;
      lane_valid <= 1'b0;
      east_beat_valid <= 1'b0;
    end else begin
      if (advance) begin
        job_valid <= issue;
        profile_valid <= job_valid;
        fields_valid <= profile_valid;
        sums_valid <= fields_valid;
        select_valid <= sums_valid & !kill;
      end
      pick_valid <= advance & select_valid;
      lane_valid <= pick_valid;
      east_beat_valid <= lane_valid;
    end
  end

  // Stage clock gates
  logic job_clk;
  logic profile_clk;
  logic fields_clk;
  logic sums_clk;
  logic select_clk;
  logic pick_clk;
  logic lane_clk;
  logic beat_clk;

  clock_gate u_job_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  clock_gate u_profile_gate (
    .clk        (clk),
    .enable     (advance & job_valid),
    .test_enable(scan_en),
    .gated_clk  (profile_clk)
  );

  clock_gate u_fields_gate (
    .clk        (clk),
    .enable     (advance & profile_valid),
    .test_enable(scan_en),
    .gated_clk  (fields_clk)
  );

  clock_gate u_sums_gate (
    .clk        (clk),
    .enable     (advance & fields_valid),
    .test_enable(scan_en),
    .gated_clk  (sums_clk)
  );

  clock_gate u_select_gate (
    .clk        (clk),
    .enable     (advance & sums_valid),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  clock_gate u_pick_gate (
    .clk        (clk),
    .enable     (advance & select_valid),
    .test_enable(scan_en),
    .gated_clk  (pick_clk)
  );

  clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (pick_valid),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (lane_valid),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  // Job register
  job_t job;

  always_ff @(posedge job_clk) begin
    job <= job_next;
  end

  // Slot profile
  job_t                 profile_job;
  logic [PROFILE_W-1:0] profile;

  assign lookup_slot = job.slot;

  always_ff @(posedge profile_clk) begin
    profile_job <= job;
    profile <= lookup_profile;
  end

  // Profile fields
  job_t                      fields_job;
  logic [FIELD_OFFSET_W-1:0] offset [SCAN_FIELDS];
  logic [FIELD_LENGTH_W-1:0] length [SCAN_FIELDS];

  assign field_profile = profile;

  always_ff @(posedge fields_clk) begin
    fields_job <= profile_job;
    for (int f = 0; f < SCAN_FIELDS; f++) begin
      offset[f] <= field_offset[f];
      length[f] <= field_length[f];
    end
  end

  // Prefix sums: field f ends before scan byte field_end[f]
  job_t                      sums_job;
  logic [FIELD_OFFSET_W-1:0] sums_offset [SCAN_FIELDS];
  logic [SUM_W-1:0]          field_end [SCAN_FIELDS];
  logic [SUM_W-1:0]          total;

  assign total = field_end[SCAN_FIELDS-1];

  always_ff @(posedge sums_clk) begin
    sums_job <= fields_job;
    for (int f = 0; f < SCAN_FIELDS; f++) begin
      sums_offset[f] <= offset[f];
    end
    field_end[0] <= SUM_W'(length[0]);
    field_end[1] <= SUM_W'(length[0]) + SUM_W'(length[1]);
    field_end[2] <= SUM_W'(length[0]) + SUM_W'(length[1]) + SUM_W'(length[2]);
    field_end[3] <= SUM_W'(length[0]) + SUM_W'(length[1]) + SUM_W'(length[2]) + SUM_W'(length[3]);
  end

  // Field of each beat byte, count and last. Scan byte s of field f is
  // header byte offset[f] + s - start of f, modulo 64, so that offset less
  // the field's start is taken here as base[f].
  logic [SUM_W-1:0]          beat_start;
  logic [SUM_W-1:0]          position [BEAT_BYTES];
  logic [FIELD_OFFSET_W-1:0] base_next [SCAN_FIELDS];
  logic [SCAN_FIELDS-1:0]    field_next [BEAT_BYTES];
  logic [BEAT_BYTES-1:0]     byte_valid_next;
  logic [BEAT_COUNT_W-1:0]   count_next;
  logic                      last_next;

  assign beat_start = SUM_W'({sums_job.index, 3'b000});

  assign base_next[0] = sums_offset[0];

  for (genvar f = 1; f < SCAN_FIELDS; f++) begin : g_base
    assign base_next[f] = sums_offset[f] - field_end[f - 1][FIELD_OFFSET_W-1:0];
  end

  always_comb begin
    for (int j = 0; j < BEAT_BYTES; j++) begin
      position[j] = beat_start + SUM_W'(j);
      field_next[j][0] = position[j] < field_end[0];
      for (int f = 1; f < SCAN_FIELDS; f++) begin
        field_next[j][f] = (position[j] >= field_end[f - 1]) & (position[j] < field_end[f]);
      end
      byte_valid_next[j] = position[j] < total;
    end
    if (total >= beat_start + SUM_W'(BEAT_BYTES)) begin
      count_next = BEAT_COUNT_W'(BEAT_BYTES);
    end else if (total > beat_start) begin
      count_next = BEAT_COUNT_W'(total - beat_start);
    end else begin
      count_next = '0;
    end
    last_next = total <= beat_start + SUM_W'(BEAT_BYTES);
  end

  logic [WALKER_W-1:0]       select_walker;
  logic [CONTEXT_W-1:0]      select_context;
  logic [SLOT_W-1:0]         select_slot;
  logic [BEAT_INDEX_W-1:0]   select_index;
  logic [FIELD_OFFSET_W-1:0] base [SCAN_FIELDS];
  logic [SCAN_FIELDS-1:0]    field [BEAT_BYTES];
  logic [BEAT_BYTES-1:0]     select_byte_valid;
  logic [BEAT_COUNT_W-1:0]   select_count;
  logic                      select_last;

  always_ff @(posedge select_clk) begin
    select_walker <= sums_job.walker;
    select_context <= sums_job.context_id;
    select_slot <= sums_job.slot;
    select_index <= sums_job.index;
    for (int f = 0; f < SCAN_FIELDS; f++) begin
      base[f] <= base_next[f];
    end
    for (int j = 0; j < BEAT_BYTES; j++) begin
      field[j] <= field_next[j];
    end
    select_byte_valid <= byte_valid_next;
    select_count <= count_next;
    select_last <= last_next;
  end

  // A pushed beat 1 is always one advancing stage behind its beat 0, since
  // the dispatch stays at the queue head between them and a header write
  // holds both. It is dropped on beat 0's last, not on its own fields, which
  // a profile write between the two field reads can change.
  assign kill = sums_job.conditional & select_last;

  // Header byte index of each beat byte; the SRAM read goes out alongside
  logic [FIELD_OFFSET_W-1:0] byte_index_next [BEAT_BYTES];

  assign read_enable = advance & select_valid;
  assign read_slot = select_slot;

  always_comb begin
    for (int j = 0; j < BEAT_BYTES; j++) begin
      byte_index_next[j] = '0;
      for (int f = 0; f < SCAN_FIELDS; f++) begin
        byte_index_next[j] = byte_index_next[j] | (base[f] & {FIELD_OFFSET_W{field[j][f]}});
      end
      byte_index_next[j] = byte_index_next[j] + FIELD_OFFSET_W'({select_index, 3'(j)});
    end
  end

  logic [WALKER_W-1:0]       pick_walker;
  logic [CONTEXT_W-1:0]      pick_context;
  logic [BEAT_INDEX_W-1:0]   pick_index;
  logic [FIELD_OFFSET_W-1:0] byte_index [BEAT_BYTES];
  logic [BEAT_BYTES-1:0]     pick_byte_valid;
  logic [BEAT_COUNT_W-1:0]   pick_count;
  logic                      pick_last;

  always_ff @(posedge pick_clk) begin
    pick_walker <= select_walker;
    pick_context <= select_context;
    pick_index <= select_index;
    for (int j = 0; j < BEAT_BYTES; j++) begin
      byte_index[j] <= byte_index_next[j];
    end
    pick_byte_valid <= select_byte_valid;
    pick_count <= select_count;
    pick_last <= select_last;
  end

  // First-level byte select beside each staging SRAM. Bit 5 of a byte's
  // index names its SRAM and bits 4:0 its byte there, and a byte that is not
  // in the lane's SRAM, or past the count, is zero in that lane. The two
  // lane registers stay apart, so that each SRAM's 256 read bits end at its
  // own lane and only 64 bits a lane cross the front.
  localparam int LANE_BYTES = HEADER_BYTES / 2;
  localparam int LANE_W = HEADER_W / 2;

  logic [LANE_W-1:0] low_read_data;
  logic [LANE_W-1:0] high_read_data;
  logic [BEAT_W-1:0] low_lane_next;
  logic [BEAT_W-1:0] high_lane_next;

  assign low_read_data = read_data[LANE_W-1:0];
  assign high_read_data = read_data[HEADER_W-1:LANE_W];

  always_comb begin
    low_lane_next = '0;
    high_lane_next = '0;
    for (int j = 0; j < BEAT_BYTES; j++) begin
      for (int i = 0; i < LANE_BYTES; i++) begin
        if (pick_byte_valid[j] && byte_index[j] == FIELD_OFFSET_W'(i)) begin
          low_lane_next[8 * j +: 8] = low_lane_next[8 * j +: 8] | low_read_data[8 * i +: 8];
        end
        if (pick_byte_valid[j] && byte_index[j] == FIELD_OFFSET_W'(LANE_BYTES + i)) begin
          high_lane_next[8 * j +: 8] = high_lane_next[8 * j +: 8] | high_read_data[8 * i +: 8];
        end
      end
    end
  end

  // Lane registers, with the beat's fields one register behind the pick stage
  logic [BEAT_W-1:0]       low_lane;
  logic [BEAT_W-1:0]       high_lane;
  logic [WALKER_W-1:0]     lane_walker;
  logic [CONTEXT_W-1:0]    lane_context;
  logic [BEAT_INDEX_W-1:0] lane_index;
  logic [BEAT_COUNT_W-1:0] lane_count;
  logic                    lane_last;

  always_ff @(posedge lane_clk) begin
    low_lane <= low_lane_next;
  end

  always_ff @(posedge lane_clk) begin
    high_lane <= high_lane_next;
  end

  always_ff @(posedge lane_clk) begin
    lane_walker <= pick_walker;
    lane_context <= pick_context;
    lane_index <= pick_index;
    lane_count <= pick_count;
    lane_last <= pick_last;
  end

  // Beat output register, the OR of the two lanes
  always_ff @(posedge beat_clk) begin
    east_beat_walker <= lane_walker;
    east_beat_context <= lane_context;
    east_beat_index <= lane_index;
    east_beat_data <= low_lane | high_lane;
    east_beat_count <= lane_count;
    east_beat_last <= lane_last;
  end

endmodule
