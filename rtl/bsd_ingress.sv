// ----------------------------------------------------------------------------
// bsd_ingress.sv : link port, framing, admission and dispatch
// ----------------------------------------------------------------------------

module bsd_ingress
  import bsd_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 cand_valid,
  output logic                 cand_ready,
  input  logic                 cand_sop,
  input  logic [LINK_W-1:0]    cand_data,

  input  logic                 run,
  input  logic [7:0]           bias_en,

  // dispatch to lane FIFOs
  output logic [NUM_LANES-1:0] lane_push,
  output lane_in_t [NUM_LANES-1:0] lane_entry,
  input  logic [NUM_LANES-1:0] lane_pop,

  // steps in flight, indexed by seq
  output step_info_t [3:0]     step_table,

  // output credits and traceback pending
  input  logic                 step_retire,    // pulse: one admitted step left the output or was dropped
  input  logic                 pending_clear,  // pulse
  input  logic [STREAM_W-1:0]  pending_clear_stream,

  output logic                 protocol_error, // pulse
  output logic                 busy            // a beat held or a step being received
);
endmodule
