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

endmodule
