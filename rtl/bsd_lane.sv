// ----------------------------------------------------------------------------
// bsd_lane.sv : graph lookup lane with fusion
// ----------------------------------------------------------------------------

module bsd_lane
  import bsd_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,            // synchronous, active high
  input  logic                 scan_en,

  // FIFO write from ingress (cycle 1)
  input  logic                 push,
  input  lane_in_t             entry,
  output logic                 pop,            // registered pulse, one per entry taken

  // step barrier
  output logic [SEQ_W-1:0]     done_seq,       // registered, seq of the last finished step
  input  logic [NUM_LANES-1:0][SEQ_W-1:0] peer_done_seq,

  // configuration (static while run)
  input  logic [7:0]           hash_seed,
  input  logic [3:0]           walk_limit,
  input  logic [7:0]           scale,

  // memory access from configuration (only while stopped and idle)
  input  logic                 mem_req,        // pulse
  input  logic                 mem_write,
  input  logic                 mem_sel_state,  // 0 arc SRAM, 1 state SRAM
  input  logic [7:0]           mem_addr,
  input  logic [127:0]         mem_wdata,      // state SRAM uses bits 63:0
  output logic                 mem_ack,        // pulse, read data valid with it
  output logic [127:0]         mem_rdata,

  // result to the sorter (cycle 6 register)
  output lane_out_t            result,

  // statistics and errors, registered pulses
  output logic                 hop,
  output logic                 limit_hit,
  output logic                 busy
);
endmodule
