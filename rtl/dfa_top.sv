// Oligoclase-DFA: flow-result cache, dispatch, reorder buffer and register
// block around one front and four walker partitions.
module dfa_top
  import dfa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,

  // Scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS:0]     scan_in,
  output logic [SCAN_CHAINS:0]     scan_out,

  // Header interface
  input  logic                     hdr_valid,
  output logic                     hdr_ready,
  input  logic [HEADER_W-1:0]      hdr_data,
  input  logic [PROFILE_W-1:0]     hdr_profile,
  input  logic [SEQ_W-1:0]         hdr_seq,

  // Result interface
  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [ACCEPT_W-1:0]      res_result,
  output logic [SEQ_W-1:0]         res_seq,
  output logic                     res_hit,

  // Register port
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [ADDRESS_W-1:0]     reg_address,
  input  logic [DATA_W-1:0]        reg_wdata,
  output logic                     reg_ack,
  output logic [DATA_W-1:0]        reg_rdata
);

  // Resets
  logic top_rst_n;
  logic front_rst_n;
  logic [WALKERS-1:0] walker_rst_n;
  logic register_rst_n;
  logic core_running;

  top_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .top_rst_n     (top_rst_n),
    .front_rst_n   (front_rst_n),
    .walker_rst_n  (walker_rst_n),
    .register_rst_n(register_rst_n),
    .core_running  (core_running)
  );

  // Scan links between the partitions. The flow stitches only the top's own
  // flops, from walker 3's scan_out to scan_out and along chain 4, so that no
  // partition input differs from this RTL.
  logic [SCAN_CHAINS-1:0] front_scan_out;
  // verilator lint_off UNUSEDSIGNAL
  logic [SCAN_CHAINS-1:0] walker_scan_out [WALKERS];
  logic register_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign register_scan_in = scan_in[SCAN_CHAINS];
  assign scan_out = '0;

  // Register block
  logic link_request;
  logic link_write;
  logic [ADDRESS_W-1:0] link_address;
  logic [DATA_W-1:0] link_wdata;
  logic link_acknowledge;
  logic [DATA_W-1:0] link_rdata;

  top_register_block u_register_block (
    .reg_clk         (reg_clk),
    .register_rst_n  (register_rst_n),
    .core_running    (core_running),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .link_request    (link_request),
    .link_write      (link_write),
    .link_address    (link_address),
    .link_wdata      (link_wdata),
    .link_acknowledge(link_acknowledge),
    .link_rdata      (link_rdata)
  );

  logic front_config_valid;
  logic config_write;
  logic [ADDRESS_W-1:0] config_address;
  logic [DATA_W-1:0] config_wdata;
  logic front_response_valid;
  logic [DATA_W-1:0] front_response_rdata;
  logic flush_request;
  logic flush_busy;
  logic sweep_busy;
  logic hit_event;
  logic drop_event;
  logic header_enable;
  logic key_valid;
  logic [HASH_W-1:0] key_hash;
  logic [SLOT_W-1:0] key_slot;
  logic [PROFILE_W-1:0] key_profile;
  logic [SEQ_W-1:0] key_seq;
  logic [STATE_W-1:0] key_start_state;
  logic key_enable;
  logic retire_valid;
  logic [SLOT_W-1:0] retire_slot;
  logic dispatch_valid;
  logic [WALKER_W-1:0] dispatch_walker;
  logic [CONTEXT_W-1:0] dispatch_context;
  logic [SLOT_W-1:0] dispatch_slot;
  logic [STATE_W-1:0] dispatch_start_state;

  // Walker chain, indexed by the walker whose west edge it enters or leaves
  logic [WALKERS-1:0] chain_dispatch_valid;
  logic [WALKER_W-1:0] chain_dispatch_walker [WALKERS];
  logic [CONTEXT_W-1:0] chain_dispatch_context [WALKERS];
  logic [SLOT_W-1:0] chain_dispatch_slot [WALKERS];
  logic [STATE_W-1:0] chain_dispatch_start_state [WALKERS];
  logic [WALKERS-1:0] chain_beat_valid;
  logic [WALKER_W-1:0] chain_beat_walker [WALKERS];
  logic [CONTEXT_W-1:0] chain_beat_context [WALKERS];
  logic [BEAT_INDEX_W-1:0] chain_beat_index [WALKERS];
  logic [BEAT_W-1:0] chain_beat_data [WALKERS];
  logic [BEAT_COUNT_W-1:0] chain_beat_count [WALKERS];
  logic [WALKERS-1:0] chain_beat_last;
  logic [WALKERS-1:0] chain_config_valid;
  logic [WALKERS-1:0] chain_config_write;
  logic [ADDRESS_W-1:0] chain_config_address [WALKERS];
  logic [DATA_W-1:0] chain_config_wdata [WALKERS];
  logic [WALKERS-1:0] chain_request_valid;
  logic [WALKER_W-1:0] chain_request_walker [WALKERS];
  logic [CONTEXT_W-1:0] chain_request_context [WALKERS];
  logic [SLOT_W-1:0] chain_request_slot [WALKERS];
  logic [BEAT_INDEX_W-1:0] chain_request_index [WALKERS];
  logic [WALKERS-1:0] chain_result_valid;
  logic [WALKER_W-1:0] chain_result_walker [WALKERS];
  logic [CONTEXT_W-1:0] chain_result_context [WALKERS];
  logic [SLOT_W-1:0] chain_result_slot [WALKERS];
  logic [ACCEPT_W-1:0] chain_result_accept [WALKERS];
  logic [WALKERS-1:0] chain_response_valid;
  logic [DATA_W-1:0] chain_response_rdata [WALKERS];

  assign chain_config_write[0] = config_write;
  assign chain_config_address[0] = config_address;
  assign chain_config_wdata[0] = config_wdata;

  top_config_master u_config_master (
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .link_request         (link_request),
    .link_write           (link_write),
    .link_address         (link_address),
    .link_wdata           (link_wdata),
    .link_acknowledge     (link_acknowledge),
    .link_rdata           (link_rdata),
    .front_config_valid   (front_config_valid),
    .walker_config_valid  (chain_config_valid[0]),
    .config_write         (config_write),
    .config_address       (config_address),
    .config_wdata         (config_wdata),
    .front_response_valid (front_response_valid),
    .front_response_rdata (front_response_rdata),
    .walker_response_valid(chain_response_valid[0]),
    .walker_response_rdata(chain_response_rdata[0]),
    .flush_request        (flush_request),
    .flush_busy           (flush_busy),
    .sweep_busy           (sweep_busy),
    .hit_event            (hit_event),
    .miss_event           (dispatch_valid),
    .drop_event           (drop_event)
  );

  // Front

  dfa_front u_front (
    .clk                      (clk),
    .rst_n                    (front_rst_n),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[SCAN_CHAINS-1:0]),
    .scan_out                 (front_scan_out),
    .hdr_valid                (hdr_valid),
    .hdr_ready                (hdr_ready),
    .hdr_data                 (hdr_data),
    .hdr_profile              (hdr_profile),
    .hdr_seq                  (hdr_seq),
    .header_enable            (header_enable),
    .key_valid                (key_valid),
    .key_hash                 (key_hash),
    .key_slot                 (key_slot),
    .key_profile              (key_profile),
    .key_seq                  (key_seq),
    .key_start_state          (key_start_state),
    .key_enable               (key_enable),
    .retire_valid             (retire_valid),
    .retire_slot              (retire_slot),
    .dispatch_valid           (dispatch_valid),
    .dispatch_walker          (dispatch_walker),
    .dispatch_context         (dispatch_context),
    .dispatch_slot            (dispatch_slot),
    .dispatch_start_state     (dispatch_start_state),
    .config_valid             (front_config_valid),
    .config_write             (config_write),
    .config_address           (config_address),
    .config_wdata             (config_wdata),
    .config_response_valid    (front_response_valid),
    .config_response_rdata    (front_response_rdata),
    .east_dispatch_valid      (chain_dispatch_valid[0]),
    .east_dispatch_walker     (chain_dispatch_walker[0]),
    .east_dispatch_context    (chain_dispatch_context[0]),
    .east_dispatch_slot       (chain_dispatch_slot[0]),
    .east_dispatch_start_state(chain_dispatch_start_state[0]),
    .east_beat_valid          (chain_beat_valid[0]),
    .east_beat_walker         (chain_beat_walker[0]),
    .east_beat_context        (chain_beat_context[0]),
    .east_beat_index          (chain_beat_index[0]),
    .east_beat_data           (chain_beat_data[0]),
    .east_beat_count          (chain_beat_count[0]),
    .east_beat_last           (chain_beat_last[0]),
    .east_beat_request_valid  (chain_request_valid[0]),
    .east_beat_request_walker (chain_request_walker[0]),
    .east_beat_request_context(chain_request_context[0]),
    .east_beat_request_slot   (chain_request_slot[0]),
    .east_beat_request_index  (chain_request_index[0])
  );

  // Walkers, west to east; walker 3's east inputs are tied off
  dfa_walker u_walker0 (
    .clk                       (clk),
    .rst_n                     (walker_rst_n[0]),
    .walker_id                 (WALKER_W'(0)),
    .scan_en                   (scan_en),
    .scan_in                   (front_scan_out),
    .scan_out                  (walker_scan_out[0]),
    .west_dispatch_valid       (chain_dispatch_valid[0]),
    .west_dispatch_walker      (chain_dispatch_walker[0]),
    .west_dispatch_context     (chain_dispatch_context[0]),
    .west_dispatch_slot        (chain_dispatch_slot[0]),
    .west_dispatch_start_state (chain_dispatch_start_state[0]),
    .west_beat_valid           (chain_beat_valid[0]),
    .west_beat_walker          (chain_beat_walker[0]),
    .west_beat_context         (chain_beat_context[0]),
    .west_beat_index           (chain_beat_index[0]),
    .west_beat_data            (chain_beat_data[0]),
    .west_beat_count           (chain_beat_count[0]),
    .west_beat_last            (chain_beat_last[0]),
    .west_config_valid         (chain_config_valid[0]),
    .west_config_write         (chain_config_write[0]),
    .west_config_address       (chain_config_address[0]),
    .west_config_wdata         (chain_config_wdata[0]),
    .west_beat_request_valid   (chain_request_valid[0]),
    .west_beat_request_walker  (chain_request_walker[0]),
    .west_beat_request_context (chain_request_context[0]),
    .west_beat_request_slot    (chain_request_slot[0]),
    .west_beat_request_index   (chain_request_index[0]),
    .west_result_valid         (chain_result_valid[0]),
    .west_result_walker        (chain_result_walker[0]),
    .west_result_context       (chain_result_context[0]),
    .west_result_slot          (chain_result_slot[0]),
    .west_result_accept        (chain_result_accept[0]),
    .west_config_response_valid(chain_response_valid[0]),
    .west_config_response_rdata(chain_response_rdata[0]),
    .east_dispatch_valid       (chain_dispatch_valid[1]),
    .east_dispatch_walker      (chain_dispatch_walker[1]),
    .east_dispatch_context     (chain_dispatch_context[1]),
    .east_dispatch_slot        (chain_dispatch_slot[1]),
    .east_dispatch_start_state (chain_dispatch_start_state[1]),
    .east_beat_valid           (chain_beat_valid[1]),
    .east_beat_walker          (chain_beat_walker[1]),
    .east_beat_context         (chain_beat_context[1]),
    .east_beat_index           (chain_beat_index[1]),
    .east_beat_data            (chain_beat_data[1]),
    .east_beat_count           (chain_beat_count[1]),
    .east_beat_last            (chain_beat_last[1]),
    .east_config_valid         (chain_config_valid[1]),
    .east_config_write         (chain_config_write[1]),
    .east_config_address       (chain_config_address[1]),
    .east_config_wdata         (chain_config_wdata[1]),
    .east_beat_request_valid   (chain_request_valid[1]),
    .east_beat_request_walker  (chain_request_walker[1]),
    .east_beat_request_context (chain_request_context[1]),
    .east_beat_request_slot    (chain_request_slot[1]),
    .east_beat_request_index   (chain_request_index[1]),
    .east_result_valid         (chain_result_valid[1]),
    .east_result_walker        (chain_result_walker[1]),
    .east_result_context       (chain_result_context[1]),
    .east_result_slot          (chain_result_slot[1]),
    .east_result_accept        (chain_result_accept[1]),
    .east_config_response_valid(chain_response_valid[1]),
    .east_config_response_rdata(chain_response_rdata[1])
  );

  dfa_walker u_walker1 (
    .clk                       (clk),
    .rst_n                     (walker_rst_n[1]),
    .walker_id                 (WALKER_W'(1)),
    .scan_en                   (scan_en),
    .scan_in                   (walker_scan_out[0]),
    .scan_out                  (walker_scan_out[1]),
    .west_dispatch_valid       (chain_dispatch_valid[1]),
    .west_dispatch_walker      (chain_dispatch_walker[1]),
    .west_dispatch_context     (chain_dispatch_context[1]),
    .west_dispatch_slot        (chain_dispatch_slot[1]),
    .west_dispatch_start_state (chain_dispatch_start_state[1]),
    .west_beat_valid           (chain_beat_valid[1]),
    .west_beat_walker          (chain_beat_walker[1]),
    .west_beat_context         (chain_beat_context[1]),
    .west_beat_index           (chain_beat_index[1]),
    .west_beat_data            (chain_beat_data[1]),
    .west_beat_count           (chain_beat_count[1]),
    .west_beat_last            (chain_beat_last[1]),
    .west_config_valid         (chain_config_valid[1]),
    .west_config_write         (chain_config_write[1]),
    .west_config_address       (chain_config_address[1]),
    .west_config_wdata         (chain_config_wdata[1]),
    .west_beat_request_valid   (chain_request_valid[1]),
    .west_beat_request_walker  (chain_request_walker[1]),
    .west_beat_request_context (chain_request_context[1]),
    .west_beat_request_slot    (chain_request_slot[1]),
    .west_beat_request_index   (chain_request_index[1]),
    .west_result_valid         (chain_result_valid[1]),
    .west_result_walker        (chain_result_walker[1]),
    .west_result_context       (chain_result_context[1]),
    .west_result_slot          (chain_result_slot[1]),
    .west_result_accept        (chain_result_accept[1]),
    .west_config_response_valid(chain_response_valid[1]),
    .west_config_response_rdata(chain_response_rdata[1]),
    .east_dispatch_valid       (chain_dispatch_valid[2]),
    .east_dispatch_walker      (chain_dispatch_walker[2]),
    .east_dispatch_context     (chain_dispatch_context[2]),
    .east_dispatch_slot        (chain_dispatch_slot[2]),
    .east_dispatch_start_state (chain_dispatch_start_state[2]),
    .east_beat_valid           (chain_beat_valid[2]),
    .east_beat_walker          (chain_beat_walker[2]),
    .east_beat_context         (chain_beat_context[2]),
    .east_beat_index           (chain_beat_index[2]),
    .east_beat_data            (chain_beat_data[2]),
    .east_beat_count           (chain_beat_count[2]),
    .east_beat_last            (chain_beat_last[2]),
    .east_config_valid         (chain_config_valid[2]),
    .east_config_write         (chain_config_write[2]),
    .east_config_address       (chain_config_address[2]),
    .east_config_wdata         (chain_config_wdata[2]),
    .east_beat_request_valid   (chain_request_valid[2]),
    .east_beat_request_walker  (chain_request_walker[2]),
    .east_beat_request_context (chain_request_context[2]),
    .east_beat_request_slot    (chain_request_slot[2]),
    .east_beat_request_index   (chain_request_index[2]),
    .east_result_valid         (chain_result_valid[2]),
    .east_result_walker        (chain_result_walker[2]),
    .east_result_context       (chain_result_context[2]),
    .east_result_slot          (chain_result_slot[2]),
    .east_result_accept        (chain_result_accept[2]),
    .east_config_response_valid(chain_response_valid[2]),
    .east_config_response_rdata(chain_response_rdata[2])
  );

  dfa_walker u_walker2 (
    .clk                       (clk),
    .rst_n                     (walker_rst_n[2]),
    .walker_id                 (WALKER_W'(2)),
    .scan_en                   (scan_en),
    .scan_in                   (walker_scan_out[1]),
    .scan_out                  (walker_scan_out[2]),
    .west_dispatch_valid       (chain_dispatch_valid[2]),
    .west_dispatch_walker      (chain_dispatch_walker[2]),
    .west_dispatch_context     (chain_dispatch_context[2]),
    .west_dispatch_slot        (chain_dispatch_slot[2]),
    .west_dispatch_start_state (chain_dispatch_start_state[2]),
    .west_beat_valid           (chain_beat_valid[2]),
    .west_beat_walker          (chain_beat_walker[2]),
    .west_beat_context         (chain_beat_context[2]),
    .west_beat_index           (chain_beat_index[2]),
    .west_beat_data            (chain_beat_data[2]),
    .west_beat_count           (chain_beat_count[2]),
    .west_beat_last            (chain_beat_last[2]),
    .west_config_valid         (chain_config_valid[2]),
    .west_config_write         (chain_config_write[2]),
    .west_config_address       (chain_config_address[2]),
    .west_config_wdata         (chain_config_wdata[2]),
    .west_beat_request_valid   (chain_request_valid[2]),
    .west_beat_request_walker  (chain_request_walker[2]),
    .west_beat_request_context (chain_request_context[2]),
    .west_beat_request_slot    (chain_request_slot[2]),
    .west_beat_request_index   (chain_request_index[2]),
    .west_result_valid         (chain_result_valid[2]),
    .west_result_walker        (chain_result_walker[2]),
    .west_result_context       (chain_result_context[2]),
    .west_result_slot          (chain_result_slot[2]),
    .west_result_accept        (chain_result_accept[2]),
    .west_config_response_valid(chain_response_valid[2]),
    .west_config_response_rdata(chain_response_rdata[2]),
    .east_dispatch_valid       (chain_dispatch_valid[3]),
    .east_dispatch_walker      (chain_dispatch_walker[3]),
    .east_dispatch_context     (chain_dispatch_context[3]),
    .east_dispatch_slot        (chain_dispatch_slot[3]),
    .east_dispatch_start_state (chain_dispatch_start_state[3]),
    .east_beat_valid           (chain_beat_valid[3]),
    .east_beat_walker          (chain_beat_walker[3]),
    .east_beat_context         (chain_beat_context[3]),
    .east_beat_index           (chain_beat_index[3]),
    .east_beat_data            (chain_beat_data[3]),
    .east_beat_count           (chain_beat_count[3]),
    .east_beat_last            (chain_beat_last[3]),
    .east_config_valid         (chain_config_valid[3]),
    .east_config_write         (chain_config_write[3]),
    .east_config_address       (chain_config_address[3]),
    .east_config_wdata         (chain_config_wdata[3]),
    .east_beat_request_valid   (chain_request_valid[3]),
    .east_beat_request_walker  (chain_request_walker[3]),
    .east_beat_request_context (chain_request_context[3]),
    .east_beat_request_slot    (chain_request_slot[3]),
    .east_beat_request_index   (chain_request_index[3]),
    .east_result_valid         (chain_result_valid[3]),
    .east_result_walker        (chain_result_walker[3]),
    .east_result_context       (chain_result_context[3]),
    .east_result_slot          (chain_result_slot[3]),
    .east_result_accept        (chain_result_accept[3]),
    .east_config_response_valid(chain_response_valid[3]),
    .east_config_response_rdata(chain_response_rdata[3])
  );

  dfa_walker u_walker3 (
    .clk                       (clk),
    .rst_n                     (walker_rst_n[3]),
    .walker_id                 (WALKER_W'(3)),
    .scan_en                   (scan_en),
    .scan_in                   (walker_scan_out[2]),
    .scan_out                  (walker_scan_out[3]),
    .west_dispatch_valid       (chain_dispatch_valid[3]),
    .west_dispatch_walker      (chain_dispatch_walker[3]),
    .west_dispatch_context     (chain_dispatch_context[3]),
    .west_dispatch_slot        (chain_dispatch_slot[3]),
    .west_dispatch_start_state (chain_dispatch_start_state[3]),
    .west_beat_valid           (chain_beat_valid[3]),
    .west_beat_walker          (chain_beat_walker[3]),
    .west_beat_context         (chain_beat_context[3]),
    .west_beat_index           (chain_beat_index[3]),
    .west_beat_data            (chain_beat_data[3]),
    .west_beat_count           (chain_beat_count[3]),
    .west_beat_last            (chain_beat_last[3]),
    .west_config_valid         (chain_config_valid[3]),
    .west_config_write         (chain_config_write[3]),
    .west_config_address       (chain_config_address[3]),
    .west_config_wdata         (chain_config_wdata[3]),
    .west_beat_request_valid   (chain_request_valid[3]),
    .west_beat_request_walker  (chain_request_walker[3]),
    .west_beat_request_context (chain_request_context[3]),
    .west_beat_request_slot    (chain_request_slot[3]),
    .west_beat_request_index   (chain_request_index[3]),
    .west_result_valid         (chain_result_valid[3]),
    .west_result_walker        (chain_result_walker[3]),
    .west_result_context       (chain_result_context[3]),
    .west_result_slot          (chain_result_slot[3]),
    .west_result_accept        (chain_result_accept[3]),
    .west_config_response_valid(chain_response_valid[3]),
    .west_config_response_rdata(chain_response_rdata[3]),
    // verilator lint_off PINCONNECTEMPTY
    .east_dispatch_valid       (),
    .east_dispatch_walker      (),
    .east_dispatch_context     (),
    .east_dispatch_slot        (),
    .east_dispatch_start_state (),
    .east_beat_valid           (),
    .east_beat_walker          (),
    .east_beat_context         (),
    .east_beat_index           (),
    .east_beat_data            (),
    .east_beat_count           (),
    .east_beat_last            (),
    .east_config_valid         (),
    .east_config_write         (),
    .east_config_address       (),
    .east_config_wdata         (),
    // verilator lint_on PINCONNECTEMPTY
    .east_beat_request_valid   (1'b0),
    .east_beat_request_walker  ('0),
    .east_beat_request_context ('0),
    .east_beat_request_slot    ('0),
    .east_beat_request_index   ('0),
    .east_result_valid         (1'b0),
    .east_result_walker        ('0),
    .east_result_context       ('0),
    .east_result_slot          ('0),
    .east_result_accept        ('0),
    .east_config_response_valid(1'b0),
    .east_config_response_rdata('0)
  );

  // Flow cache
  logic flush_pending;
  logic lookup_read;
  logic fill_read;
  logic fill_merge;
  logic fill_write;
  logic sweep_write;
  logic [7:0] sweep_set;
  logic [1:0] victim;
  logic lookup_valid;
  logic [SLOT_W-1:0] lookup_slot;
  logic [SEQ_W-1:0] lookup_seq;
  logic lookup_enable;
  logic lookup_hit;
  logic [ACCEPT_W-1:0] lookup_result;
  logic [HASH_W-1:0] lookup_hash;
  logic [PROFILE_W-1:0] lookup_profile;
  logic [STATE_W-1:0] lookup_start_state;
  logic lookup_fill_ok;
  logic touch_valid;
  logic touch_clear;
  logic [7:0] touch_set;
  logic [1:0] touch_way;
  logic queue_valid;
  logic queue_ok;
  logic [7:0] queue_set;
  logic [CACHE_TAG_W-1:0] queue_tag;
  logic [PROFILE_W-1:0] queue_profile;
  logic [ACCEPT_W-1:0] queue_result;
  logic queue_pop;

  top_cache_lookup u_cache (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .key_valid         (key_valid),
    .key_hash          (key_hash),
    .key_slot          (key_slot),
    .key_profile       (key_profile),
    .key_seq           (key_seq),
    .key_start_state   (key_start_state),
    .key_enable        (key_enable),
    .flush_pending     (flush_pending),
    .flush_request     (flush_request),
    .lookup_read       (lookup_read),
    .fill_read         (fill_read),
    .fill_merge        (fill_merge),
    .fill_write        (fill_write),
    .sweep_write       (sweep_write),
    .sweep_set         (sweep_set),
    .fill_set          (queue_set),
    .fill_tag          (queue_tag),
    .fill_profile      (queue_profile),
    .fill_result       (queue_result),
    .victim            (victim),
    .lookup_valid      (lookup_valid),
    .lookup_slot       (lookup_slot),
    .lookup_seq        (lookup_seq),
    .lookup_enable     (lookup_enable),
    .lookup_hit        (lookup_hit),
    .lookup_result     (lookup_result),
    .lookup_hash       (lookup_hash),
    .lookup_profile    (lookup_profile),
    .lookup_start_state(lookup_start_state),
    .lookup_fill_ok    (lookup_fill_ok),
    .touch_valid       (touch_valid),
    .touch_clear       (touch_clear),
    .touch_set         (touch_set),
    .touch_way         (touch_way)
  );

  assign hit_event = lookup_valid && lookup_hit;

  top_plru u_plru (
    .clk        (clk),
    .scan_en    (scan_en),
    .touch_valid(touch_valid),
    .touch_clear(touch_clear),
    .touch_set  (touch_set),
    .touch_way  (touch_way),
    .fill_set   (queue_set),
    .victim     (victim)
  );

  top_fill_writer u_fill_writer (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .flush_request(flush_request),
    .flush_pending(flush_pending),
    .flush_busy   (flush_busy),
    .sweep_busy   (sweep_busy),
    .header_enable(header_enable),
    .head_valid   (queue_valid),
    .head_ok      (queue_ok),
    .pop          (queue_pop),
    .lookup_read  (lookup_read),
    .fill_read    (fill_read),
    .fill_merge   (fill_merge),
    .fill_write   (fill_write),
    .sweep_write  (sweep_write),
    .sweep_set    (sweep_set)
  );

  // Reorder buffer, fills and dispatch
  logic free_valid;
  logic [WALKER_W-1:0] free_walker;
  logic [CONTEXT_W-1:0] free_context;
  logic fill_push;
  logic [7:0] fill_set;
  logic [CACHE_TAG_W-1:0] fill_tag;
  logic [PROFILE_W-1:0] fill_profile;
  logic [ACCEPT_W-1:0] fill_result;
  logic [SLOT_W:0] dispatch_pointer;
  logic dispatch_looked_up;
  logic dispatch_done;
  logic [STATE_W-1:0] dispatch_entry_state;
  logic [SLOT_W:0] head_pointer;
  logic [SLOTS-1:0] head_select;
  logic head_ready;
  logic [ACCEPT_W-1:0] head_result;
  logic [SEQ_W-1:0] head_seq;
  logic head_hit;

  top_reorder_buffer u_reorder_buffer (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .scan_en             (scan_en),
    .lookup_valid        (lookup_valid),
    .lookup_slot         (lookup_slot),
    .lookup_seq          (lookup_seq),
    .lookup_enable       (lookup_enable),
    .lookup_hit          (lookup_hit),
    .lookup_result       (lookup_result),
    .lookup_hash         (lookup_hash),
    .lookup_profile      (lookup_profile),
    .lookup_start_state  (lookup_start_state),
    .lookup_fill_ok      (lookup_fill_ok),
    .west_result_valid   (chain_result_valid[0]),
    .west_result_walker  (chain_result_walker[0]),
    .west_result_context (chain_result_context[0]),
    .west_result_slot    (chain_result_slot[0]),
    .west_result_accept  (chain_result_accept[0]),
    .free_valid          (free_valid),
    .free_walker         (free_walker),
    .free_context        (free_context),
    .flush_request       (flush_request),
    .fill_push           (fill_push),
    .fill_set            (fill_set),
    .fill_tag            (fill_tag),
    .fill_profile        (fill_profile),
    .fill_result         (fill_result),
    .dispatch_pointer    (dispatch_pointer),
    .dispatch_looked_up  (dispatch_looked_up),
    .dispatch_done       (dispatch_done),
    .dispatch_start_state(dispatch_entry_state),
    .head_pointer        (head_pointer),
    .head_select         (head_select),
    .head_ready          (head_ready),
    .head_result         (head_result),
    .head_seq            (head_seq),
    .head_hit            (head_hit)
  );

  top_fill_queue u_fill_queue (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .push         (fill_push),
    .push_set     (fill_set),
    .push_tag     (fill_tag),
    .push_profile (fill_profile),
    .push_result  (fill_result),
    .drop         (drop_event),
    .flush_request(flush_request),
    .head_valid   (queue_valid),
    .head_ok      (queue_ok),
    .head_set     (queue_set),
    .head_tag     (queue_tag),
    .head_profile (queue_profile),
    .head_result  (queue_result),
    .pop          (queue_pop)
  );

  top_dispatcher u_dispatcher (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .dispatch_pointer    (dispatch_pointer),
    .entry_looked_up     (dispatch_looked_up),
    .entry_done          (dispatch_done),
    .entry_start_state   (dispatch_entry_state),
    .free_valid          (free_valid),
    .free_walker         (free_walker),
    .free_context        (free_context),
    .dispatch_valid      (dispatch_valid),
    .dispatch_walker     (dispatch_walker),
    .dispatch_context    (dispatch_context),
    .dispatch_slot       (dispatch_slot),
    .dispatch_start_state(dispatch_start_state)
  );

  top_output u_output (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .lookup_valid (lookup_valid),
    .lookup_slot  (lookup_slot),
    .lookup_seq   (lookup_seq),
    .lookup_enable(lookup_enable),
    .lookup_hit   (lookup_hit),
    .lookup_result(lookup_result),
    .head_pointer (head_pointer),
    .head_select  (head_select),
    .head_ready   (head_ready),
    .head_result  (head_result),
    .head_seq     (head_seq),
    .head_hit     (head_hit),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_result   (res_result),
    .res_seq      (res_seq),
    .res_hit      (res_hit),
    .retire_valid (retire_valid),
    .retire_slot  (retire_slot)
  );

endmodule
