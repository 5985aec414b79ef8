// ----------------------------------------------------------------------------
// bsd_sorter.sv : streaming best-8 of each step
// ----------------------------------------------------------------------------

module bsd_sorter
  import bsd_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  input  lane_out_t [NUM_LANES-1:0] lane_result,   // registered here (cycle 7)

  output logic                 close,          // registered pulse, step closed
  output logic [SEQ_W-1:0]     close_seq,
  output logic                 close_abort,
  output ranked_t [BEAM-1:0]   best,           // best first, held with close

  output logic                 busy
);
endmodule
