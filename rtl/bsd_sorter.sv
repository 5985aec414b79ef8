// ----------------------------------------------------------------------------
// bsd_sorter.sv : streaming best-8 of each step
// ----------------------------------------------------------------------------

module bsd_sorter
  import bsd_pkg::*;
#(
  parameter int NUM_LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst,

  input  lane_out_t [NUM_LANES-1:0] lane_result,   // registered here (cycle 8)

  output logic                 close,          // registered pulse, step closed
  output logic [SEQ_W-1:0]     close_seq,
  output logic                 close_abort,
  output ranked_t [BEAM-1:0]   best,           // best first, held with close

  output logic                 busy
);

  // --------------------------------------------------------------------------
  // Sizes and types
  // --------------------------------------------------------------------------
  localparam int KEY_W   = SCORE_W + INDEX_W;
  localparam int PAIRS   = NUM_LANES * (NUM_LANES - 1) / 2;
  localparam int RANK_W  = $clog2(NUM_LANES);
  localparam int COUNT_W = $clog2(NUM_LANES + 1);

  typedef struct packed {
    logic                valid;
    logic [SCORE_W-1:0]  score;
    logic [INDEX_W-1:0]  index;
    logic [2:0]          parent;
    logic [TOKEN_W-1:0]  token;
    logic [DELTA_W-1:0]  delta;
    logic [STATE_W-1:0]  state;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);

  // Unsigned key, larger ranks higher: score descending, index ascending
  function automatic logic [KEY_W-1:0] rank_key(logic [SCORE_W-1:0] score,
                                                logic [INDEX_W-1:0] index);
    return {~score[SCORE_W-1], score[SCORE_W-2:0], ~index};
  endfunction

  // Flat magnitude compare a > b: bit greater and equal terms combined in a
  // binary tree from the top bit, so the depth grows with log2 of the width
  function automatic logic key_above(logic [KEY_W-1:0] a, logic [KEY_W-1:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = {{(32-KEY_W){1'b0}}, a & ~b};
    equal   = {{(32-KEY_W){1'b1}}, ~(a ^ b)};
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        greater[i] = greater[2*i+1] | (equal[2*i+1] & greater[2*i]);
        equal[i]   = equal[2*i+1] & equal[2*i];
      end
    end
    return greater[0];
  endfunction

  // Position of lane pair (i, j), i < j, in the compare vector
  function automatic int pair(int i, int j);
    return i * NUM_LANES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle 8: lane result register
  // --------------------------------------------------------------------------
  lane_out_t [NUM_LANES-1:0] lane_q;

  always_ff @(posedge clk) begin
    lane_q <= lane_result;
    if (rst) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        lane_q[i].valid <= 1'b0;
        lane_q[i].last  <= 1'b0;
        lane_q[i].dropped <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 9: all-pairs compare
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0]        lane_active;
  logic [NUM_LANES-1:0]        lane_abort;
  logic [SEQ_W-1:0]            lane_seq_any;
  logic [SEQ_W-1:0]            lane_seq_all;
  logic [COUNT_W-1:0]          lane_last_count;
  entry_t [NUM_LANES-1:0]      lane_entry;
  logic [PAIRS-1:0]            lane_above;

  // Step of the cycle
  always_comb begin
    lane_seq_any    = '0;
    lane_seq_all    = '1;
    lane_last_count = '0;
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_active[i] = lane_q[i].valid | lane_q[i].last | lane_q[i].dropped;
      lane_abort[i]  = lane_q[i].dropped;
      if (lane_active[i]) begin
        lane_seq_any = lane_seq_any | lane_q[i].seq;
        lane_seq_all = lane_seq_all & lane_q[i].seq;
      end
      lane_last_count = lane_last_count + COUNT_W'(lane_q[i].last);
    end
  end

  // Entry fields
  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_entry[i].valid  = lane_q[i].valid;
      lane_entry[i].score  = lane_q[i].score;
      lane_entry[i].index  = lane_q[i].index;
      lane_entry[i].parent = lane_q[i].parent;
      lane_entry[i].token  = lane_q[i].token;
      lane_entry[i].delta  = lane_q[i].delta;
      lane_entry[i].state  = lane_q[i].state;
    end
  end

  // Lane i ranks above lane j (i < j); a tie goes to lane i
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_compare_row
    for (genvar j = i + 1; j < NUM_LANES; j++) begin : g_compare
      assign lane_above[pair(i, j)] =
        {lane_q[i].valid, rank_key(lane_q[i].score, lane_q[i].index)} >=
        {lane_q[j].valid, rank_key(lane_q[j].score, lane_q[j].index)};
    end
  end

  // One step per cycle
  always_ff @(posedge clk) begin
    if (!rst && (|lane_active)) begin
      assert (lane_seq_any == lane_seq_all)
        else $error("bsd_sorter: lane results of two steps in one cycle");
    end
  end

  // Compare register
  entry_t [NUM_LANES-1:0]      sort_entry;
  logic [PAIRS-1:0]            sort_above;
  logic                        sort_active;
  logic [SEQ_W-1:0]            sort_seq;
  logic [COUNT_W-1:0]          sort_last_count;
  logic                        sort_abort;

  always_ff @(posedge clk) begin
    sort_entry      <= lane_entry;
    sort_above      <= lane_above;
    sort_active     <= |lane_active;
    sort_seq        <= lane_seq_any;
    sort_last_count <= lane_last_count;
    sort_abort      <= |lane_abort;
    if (rst) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        sort_entry[i].valid <= 1'b0;
      end
      sort_active     <= 1'b0;
      sort_last_count <= '0;
      sort_abort      <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 10: rank and one-hot select of the best 8
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0][RANK_W-1:0] sort_rank;
  entry_t [BEAM-1:0]                sort_best;

  // Rank = number of lanes above
  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      sort_rank[i] = '0;
      for (int j = 0; j < NUM_LANES; j++) begin
        if (j < i) begin
          sort_rank[i] = sort_rank[i] + RANK_W'(sort_above[pair(j, i)]);
        end
        else if (j > i) begin
          sort_rank[i] = sort_rank[i] + RANK_W'(!sort_above[pair(i, j)]);
        end
      end
    end
  end

  // Select by rank
  always_comb begin
    for (int k = 0; k < BEAM; k++) begin
      sort_best[k] = '0;
      for (int i = 0; i < NUM_LANES; i++) begin
        sort_best[k] = sort_best[k] |
                       ({ENTRY_W{sort_rank[i] == RANK_W'(k)}} & sort_entry[i]);
      end
    end
  end

  // Group register
  entry_t [BEAM-1:0]           group;
  logic                        group_active;
  logic [SEQ_W-1:0]            group_seq;
  logic [COUNT_W-1:0]          group_last_count;
  logic                        group_abort;

  always_ff @(posedge clk) begin
    group            <= sort_best;
    group_active     <= sort_active;
    group_seq        <= sort_seq;
    group_last_count <= sort_last_count;
    group_abort      <= sort_abort;
    if (rst) begin
      for (int k = 0; k < BEAM; k++) begin
        group[k].valid <= 1'b0;
      end
      group_active     <= 1'b0;
      group_last_count <= '0;
      group_abort      <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 11: merge by position into the running list
  // --------------------------------------------------------------------------
  // One running list serves every step. Lanes start a step only after every
  // lane has finished the previous one (the specification, section 10), so
  // groups arrive in step order. The closing merge writes its result to best
  // and empties the list. The next step can then merge in the close cycle,
  // and no bank select sits in the loop.
  entry_t [BEAM-1:0]           running;
  logic [BEAM-1:0][BEAM-1:0]   group_above;
  entry_t [BEAM-1:0]           merged;

  // Group entry j ranks above running entry i. An invalid group entry ranks
  // below every running entry, so it never reaches slots 0 to 7, and an
  // invalid slot keeps the zeros written at reset and close.
  for (genvar i = 0; i < BEAM; i++) begin : g_merge_row
    for (genvar j = 0; j < BEAM; j++) begin : g_merge_compare
      assign group_above[i][j] =
        group[j].valid &
        (!running[i].valid |
         key_above(rank_key(group[j].score, group[j].index),
                   rank_key(running[i].score, running[i].index)));
    end
  end

  // Slot k takes running i at i + (group entries above it) = k,
  // and group j at j + (running entries above it) = k
  for (genvar k = 0; k < BEAM; k++) begin : g_slot
    logic [2*k+1:0]            take;
    entry_t [2*k+1:0]          candidate;

    for (genvar i = 0; i <= k; i++) begin : g_running
      if (i == k) begin : g_first
        assign take[i] = !group_above[i][0];
      end
      else begin : g_after
        assign take[i] = group_above[i][k-i-1] & !group_above[i][k-i];
      end
      assign candidate[i] = running[i];
    end

    for (genvar j = 0; j <= k; j++) begin : g_group
      if (j == k) begin : g_first
        assign take[k+1+j] = group_above[0][j];
      end
      else begin : g_after
        assign take[k+1+j] = !group_above[k-j-1][j] & group_above[k-j][j];
      end
      assign candidate[k+1+j] = group[j];
    end

    always_comb begin
      merged[k] = '0;
      for (int n = 0; n < 2 * k + 2; n++) begin
        merged[k] = merged[k] | ({ENTRY_W{take[n]}} & candidate[n]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step close
  // --------------------------------------------------------------------------
  logic [COUNT_W-1:0]          last_count;
  logic                        step_open;
  logic                        step_abort;
  logic [SEQ_W-1:0]            step_seq;
  logic [COUNT_W:0]            last_total;
  logic                        step_done;

  assign last_total = (COUNT_W+1)'(last_count) + (COUNT_W+1)'(group_last_count);
  assign step_done  = group_active & (last_total == (COUNT_W+1)'(NUM_LANES));

  // Running list
  always_ff @(posedge clk) begin
    if (rst || step_done) begin
      running <= '0;
    end
    else if (group[0].valid) begin
      running <= merged;
    end
  end

  // Lanes done, abort and open flag of the step
  always_ff @(posedge clk) begin
    if (rst) begin
      last_count <= '0;
      step_abort <= 1'b0;
      step_open  <= 1'b0;
    end
    else if (group_active) begin
      last_count <= step_done ? '0 : last_total[COUNT_W-1:0];
      step_abort <= !step_done & (step_abort | group_abort);
      step_open  <= !step_done;
      step_seq   <= group_seq;
    end
  end

  // Close pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      close       <= 1'b0;
      close_seq   <= '0;
      close_abort <= 1'b0;
    end
    else begin
      close <= step_done;
      if (step_done) begin
        close_seq   <= group_seq;
        close_abort <= step_abort | group_abort;
      end
    end
  end

  // Closed list, best first
  always_ff @(posedge clk) begin
    if (step_done) begin
      for (int k = 0; k < BEAM; k++) begin
        best[k].valid  <= merged[k].valid;
        best[k].score  <= merged[k].score;
        best[k].parent <= merged[k].parent;
        best[k].token  <= merged[k].token;
        best[k].delta  <= merged[k].delta;
        best[k].state  <= merged[k].state;
      end
    end
  end

  // Groups in step order, one last flag per lane
  always_ff @(posedge clk) begin
    if (!rst && group_active) begin
      assert (!step_open || step_seq == group_seq)
        else $error("bsd_sorter: group of seq %0d joins open step %0d",
                    group_seq, step_seq);
      assert (last_total <= (COUNT_W+1)'(NUM_LANES))
        else $error("bsd_sorter: more last flags than lanes");
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------
  assign busy = (|lane_active) | sort_active | group_active | step_open | close;

endmodule
