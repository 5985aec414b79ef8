// ----------------------------------------------------------------------------
// bsd_commit.sv : normalisation, result packets, beam and backpointer memories
// ----------------------------------------------------------------------------

module bsd_commit
  import bsd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // from the sorter
  input  logic                 close,
  input  logic [SEQ_W-1:0]     close_seq,
  input  logic                 close_abort,
  input  ranked_t [BEAM-1:0]   best,
  input  step_info_t [3:0]     step_table,

  // result port
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [1:0]           res_type,
  output logic                 res_last,
  output logic [LINK_W-1:0]    res_data,

  // to ingress
  output logic                 step_retire,
  output logic                 pending_clear,
  output logic [STREAM_W-1:0]  pending_clear_stream,

  // memory access from configuration
  input  logic                 mem_req,        // pulse
  input  logic                 mem_write,      // writes only while stopped and idle
  input  logic [1:0]           mem_sel,        // 0 beam, 1 bp0, 2 bp1
  input  logic [7:0]           mem_addr,       // beam uses bits 6:0
  input  logic [127:0]         mem_wdata,      // beam uses bits 63:0
  output logic                 mem_ack,        // pulse, read data valid with it
  output logic [127:0]         mem_rdata,

  output logic                 step_committed, // pulse
  output logic                 busy
);
endmodule
