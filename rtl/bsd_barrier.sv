// ----------------------------------------------------------------------------
// bsd_barrier.sv : step barrier collector between the lanes
// ----------------------------------------------------------------------------

module bsd_barrier
  import bsd_pkg::*;
#(
  parameter int NUM_LANES = 6
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic [NUM_LANES-1:0][SEQ_W-1:0] done_seq,
  output logic [(1<<SEQ_W)-1:0]           step_open
);

  localparam int SEQS = 1 << SEQ_W;

  // Open steps
  // Step s may start when every lane has finished step s - 1 (or s itself).
  // The result is registered here, at the middle of the lane row, so that no
  // path runs from one lane's registers to another lane's in one cycle.
  logic [SEQS-1:0] open_next;

  always_comb begin
    for (int step = 0; step < SEQS; step++) begin
      open_next[step] = 1'b1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if ((done_seq[lane] != SEQ_W'(step)) && (done_seq[lane] != SEQ_W'(step - 1))) begin
          open_next[step] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_open <= '0;
    end
    else begin
      step_open <= open_next;
    end
  end

endmodule
