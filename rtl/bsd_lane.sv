// ----------------------------------------------------------------------------
// bsd_lane.sv : graph lookup lane with fusion
// ----------------------------------------------------------------------------

module bsd_lane
  import bsd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,            // synchronous, active high
  input  logic                 scan_en,

  // FIFO write from ingress (cycle 1)
  input  logic                 push,
  input  lane_in_t             entry,
  output logic                 pop,            // registered pulse, one per entry taken

  // step barrier
  output logic [SEQ_W-1:0]     done_seq,       // registered, seq of the last finished step
  input  logic [(1<<SEQ_W)-1:0] step_open,     // registered by the collector, bit s: step s may start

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
  input  logic [3:0]           mem_part,       // one-hot 32-bit part of the read word
  output logic                 mem_ack,        // pulse, read data valid with it
  output logic [31:0]          mem_rdata,

  // result to the sorter (cycle 7 register)
  output lane_out_t            result,

  // statistics and errors, registered pulses
  output logic                 hop,
  output logic                 limit_hit,
  output logic                 busy
);

  // --------------------------------------------------------------------------
  // Arc hash
  // --------------------------------------------------------------------------
  // The rotate is an AND-OR of eight fixed rotations, not a shifter. Synthesis
  // shares shifter cells behind a mux, which would put the issue hash on the
  // failure loop.
  function automatic logic [7:0] rotate_left(input logic [7:0] value, input logic [2:0] amount);
    logic [7:0] rotated;
    rotated = '0;
    for (int shift = 0; shift < 8; shift++) begin
      rotated = rotated | ({8{amount == 3'(shift)}} & 8'({value, value} >> (8 - shift)));
    end
    return rotated;
  endfunction

  function automatic logic [7:0] arc_hash(input logic [STATE_W-1:0] state,
                                          input logic [TOKEN_W-1:0] token,
                                          input logic [7:0]         seed);
    logic [7:0] token_key;
    logic [7:0] state_key;
    logic [7:0] mixed;
    token_key = token[7:0] ^ {token[11:8], 4'b0000};
    state_key = state[7:0] ^ {7'b0000000, state[8]};
    mixed     = rotate_left(state_key, seed[2:0]) ^ token_key ^ {seed[7:3], 3'b000};
    return mixed ^ ((mixed << 1) & (mixed << 2));
  endfunction

  // --------------------------------------------------------------------------
  // Configuration copies
  // --------------------------------------------------------------------------
  // The configuration registers lie across the die. The lane registers its
  // own copy, so that their wires do not reach the hash on the failure loop.
  logic [7:0] lane_seed;
  logic [3:0] lane_walk_limit;
  logic [7:0] lane_scale;

  always_ff @(posedge clk) begin
    lane_seed       <= hash_seed;
    lane_walk_limit <= walk_limit;
    lane_scale      <= scale;
  end

  // --------------------------------------------------------------------------
  // Entry FIFO (cycle 1)
  // --------------------------------------------------------------------------
  lane_in_t   fifo      [LANE_FIFO];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] fifo_count;
  lane_in_t   head;
  logic       head_present;
  logic       take;

  assign head         = fifo[read_pointer];
  assign head_present = (fifo_count != 3'd0);

  // The entry is stored as it arrives. The dispatch wire from ingress spans
  // the die, so the arc hash is formed at issue instead.
  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fifo_count    <= 3'd0;
      pop           <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, take};
      fifo_count    <= fifo_count + {2'b00, push} - {2'b00, take};
      pop           <= take;
    end
  end

  // --------------------------------------------------------------------------
  // Issue (cycle 2)
  // --------------------------------------------------------------------------
  // Step barrier: every lane has finished step seq-1
  logic barrier_open;

  assign barrier_open = step_open[head.seq];

  // Entry kinds
  logic head_candidate;
  logic head_blank;
  logic head_lookup;
  logic head_blank_eou;

  assign head_candidate = head.valid & ~head.marker;
  assign head_blank     = (head.token == '0);
  assign head_lookup    = head_candidate & ~head_blank;
  assign head_blank_eou = head_candidate & head_blank & head.eou;

  // Compare stage registers
  logic                      compare_busy;
  logic                      compare_can_hop;
  logic                      compare_lookup;
  logic                      compare_blank_eou;
  logic                      compare_candidate;
  logic [STATE_W-1:0]        compare_state;
  logic [3:0]                compare_hops;
  logic [TOKEN_W-1:0]        compare_token;
  logic                      compare_last;
  logic                      compare_abort;
  logic [SEQ_W-1:0]          compare_seq;
  logic [INDEX_W-1:0]        compare_index;
  logic [2:0]                compare_parent;
  logic signed [SCORE_W-1:0] compare_pscore;
  logic signed [SCORE_W-1:0] compare_logprob;
  logic                      compare_eou;
  logic                      compare_bias;
  logic                      reprobe;
  logic                      walk_end;
  logic [STATE_W-1:0]        fail_state;

  assign take = head_present & barrier_open & ~reprobe;

  // A miss may hop: the state is not the root and the walk limit is not reached
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_busy    <= 1'b0;
      compare_can_hop <= 1'b0;
    end
    else if (reprobe) begin
      compare_can_hop <= (fail_state != '0) & ((compare_hops + 4'd1) != lane_walk_limit);
    end
    else begin
      compare_busy    <= take;
      compare_can_hop <= take & head_lookup & (head.pstate != '0) & (lane_walk_limit != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reprobe) begin
      compare_state <= fail_state;
      compare_hops  <= compare_hops + 4'd1;
    end
    else if (head_present) begin
      compare_lookup    <= head_lookup;
      compare_blank_eou <= head_blank_eou;
      compare_candidate <= head_candidate;
      compare_state     <= head.pstate;
      compare_hops      <= 4'd0;
      compare_token     <= head.token;
      compare_last      <= head.last;
      compare_abort     <= head.dropped;
      compare_seq       <= head.seq;
      compare_index     <= head.index;
      compare_parent    <= head.parent;
      compare_pscore    <= head.pscore;
      compare_logprob   <= head.logprob;
      compare_eou       <= head.eou;
      compare_bias      <= head.bias_en;
    end
  end

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------
  logic         arc_ce;
  logic         arc_we;
  logic [7:0]   arc_addr;
  logic [127:0] arc_rdata;
  logic         state_ce;
  logic         state_we;
  logic [7:0]   state_addr;
  logic [63:0]  state_rdata;
  logic [7:0]   issue_arc_addr;
  logic [7:0]   issue_state_addr;
  logic [7:0]   reprobe_arc_addr;
  logic         issue_arc_read;
  logic         issue_state_read;

  // Lookups and the memory port never meet: the port is used only while idle.
  // The head's reads do not wait for the barrier, whose peer wires cross the
  // die. A read under a closed barrier is repeated in the next cycle, and the
  // compare stage ignores its data because compare_busy stays low.
  assign issue_arc_read   = head_present & head_lookup;
  assign issue_state_read = head_present & (head_lookup | head_blank_eou);
  assign issue_arc_addr   = mem_req ? mem_addr : arc_hash(head.pstate, head.token, lane_seed);
  assign issue_state_addr = mem_req ? mem_addr : head.pstate[STATE_W-1:1];

  assign arc_ce     = reprobe | issue_arc_read | (mem_req & ~mem_sel_state);
  assign arc_we     = mem_req & mem_write & ~mem_sel_state;
  assign arc_addr   = reprobe ? reprobe_arc_addr : issue_arc_addr;
  assign state_ce   = reprobe | issue_state_read | (mem_req & mem_sel_state);
  assign state_we   = mem_req & mem_write & mem_sel_state;
  assign state_addr = reprobe ? fail_state[STATE_W-1:1] : issue_state_addr;

  bsd_sram_256x128 u_arc_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (arc_ce),
    .we      (arc_we),
    .addr    (arc_addr),
    .wdata   (mem_wdata),
    .rdata   (arc_rdata)
  );

  bsd_sram_256x64 u_state_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (state_ce),
    .we      (state_we),
    .addr    (state_addr),
    .wdata   (mem_wdata[63:0]),
    .rdata   (state_rdata)
  );

  // --------------------------------------------------------------------------
  // Compare and failure loop (cycle 3)
  // --------------------------------------------------------------------------
  // SRAM data is valid only in the cycle after a read. Every use of it below
  // is qualified by the registered compare-stage flags.
  // The spare bits of an arc are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  arc_t way0;
  arc_t way1;
  /* verilator lint_on UNUSEDSIGNAL */
  state_rec_t         state_record;
  logic               hit0;
  logic               hit1;
  logic               hit;
  logic [STATE_W-1:0] arc_dst;
  logic               at_root;
  logic               at_limit;
  logic               compare_walk;
  logic               miss_left;

  assign way0 = arc_t'(arc_rdata[63:0]);
  assign way1 = arc_t'(arc_rdata[127:64]);

  assign hit0 = way0.valid & (way0.src == compare_state) & (way0.token == compare_token);
  assign hit1 = way1.valid & (way1.src == compare_state) & (way1.token == compare_token);
  assign hit  = hit0 | hit1;

  // Way select
  assign arc_dst = hit1 ? way1.dst : way0.dst;

  assign state_record = compare_state[0] ? state_rec_t'(state_rdata[63:32]) : state_rec_t'(state_rdata[31:0]);
  assign fail_state   = state_record.fail;

  assign at_root      = (compare_state == '0);
  assign at_limit     = (compare_hops == lane_walk_limit);
  assign compare_walk = compare_busy & compare_lookup;
  assign miss_left    = compare_walk & ~hit & ~at_root;
  assign reprobe      = compare_can_hop & ~hit;
  assign walk_end     = compare_busy & ~reprobe;

  assign reprobe_arc_addr = arc_hash(fail_state, compare_token, lane_seed);

  // Step done
  always_ff @(posedge clk) begin
    if (rst) begin
      done_seq <= 2'd3;
    end
    else if (walk_end & compare_last) begin
      done_seq <= compare_seq;
    end
  end

  // Walk counters
  always_ff @(posedge clk) begin
    if (rst) begin
      hop       <= 1'b0;
      limit_hit <= 1'b0;
    end
    else begin
      hop       <= reprobe;
      limit_hit <= miss_left & at_limit;
    end
  end

  // --------------------------------------------------------------------------
  // Delta terms, accumulated off the loop
  // --------------------------------------------------------------------------
  // A walk adds backoff - u of every state it leaves, and acc of every left
  // state after the first. The terms of the state probed in one cycle are
  // registered, and added to the running sum in the next. The compare result
  // picks the walk's final terms here. SRAM data only passes muxes in this
  // cycle, and every sum is formed from registers.
  logic                      term_load;
  logic signed [7:0]         term_plus;
  logic signed [7:0]         term_minus;
  logic signed [7:0]         term_acc;
  logic signed [DELTA_W-1:0] walk_sum;
  logic signed [DELTA_W-1:0] walk_term;
  logic signed [7:0]         leave_plus;
  logic signed [7:0]         acc_next;
  logic signed [7:0]         final_plus;
  logic signed [7:0]         final_minus;
  logic signed [7:0]         final_acc;

  assign term_load = compare_busy & (compare_lookup | compare_blank_eou);
  assign walk_term = DELTA_W'(term_plus) - DELTA_W'(term_minus) + DELTA_W'(term_acc);

  // A left state adds backoff - u + acc. A blank on an eou entry takes only -u.
  assign leave_plus = compare_blank_eou ? 8'sd0 : 8'($signed(state_record.backoff));
  assign acc_next   = (compare_hops == 4'd0) ? 8'sd0 : state_record.acc;

  // Final terms: weight - dst_u (eou only) + acc after a hit, the leave terms
  // after a miss that leaves its state (a blank on an eou entry counts), none
  // at the root
  always_comb begin
    if (compare_walk & hit) begin
      final_plus  = hit1 ? way1.weight : way0.weight;
      final_minus = compare_eou ? (hit1 ? way1.dst_u : way0.dst_u) : 8'sd0;
      final_acc   = acc_next;
    end
    else if (miss_left | compare_blank_eou) begin
      final_plus  = leave_plus;
      final_minus = state_record.u;
      final_acc   = acc_next;
    end
    else begin
      final_plus  = '0;
      final_minus = '0;
      final_acc   = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (term_load) begin
      term_plus  <= leave_plus;
      term_minus <= state_record.u;
      term_acc   <= acc_next;
      walk_sum   <= (compare_hops == 4'd0) ? DELTA_W'(0) : walk_sum + walk_term;
    end
  end

  // Graph stage registers
  logic                    graph_busy;
  logic                    graph_lookup;
  logic                    graph_candidate;
  logic signed [7:0]       graph_plus;
  logic signed [7:0]       graph_minus;
  logic signed [7:0]       graph_acc;
  logic [STATE_W-1:0]      graph_state;
  logic [TOKEN_W-1:0]      graph_token;
  logic                    graph_last;
  logic                    graph_abort;
  logic [SEQ_W-1:0]        graph_seq;
  logic [INDEX_W-1:0]      graph_index;
  logic [2:0]              graph_parent;
  logic signed [SCORE_W:0] graph_base;
  logic                    graph_bias;

  always_ff @(posedge clk) begin
    if (rst) begin
      graph_busy <= 1'b0;
    end
    else begin
      graph_busy <= walk_end;
    end
  end

  // New state: s0 for a blank, dst after a hit, the root otherwise
  always_ff @(posedge clk) begin
    if (walk_end) begin
      graph_lookup    <= compare_lookup;
      graph_candidate <= compare_candidate;
      graph_plus      <= final_plus;
      graph_minus     <= final_minus;
      graph_acc       <= final_acc;
      graph_state     <= compare_walk ? (hit ? arc_dst : '0) : compare_state;
      graph_token     <= compare_token;
      graph_last      <= compare_last;
      graph_abort     <= compare_abort;
      graph_seq       <= compare_seq;
      graph_index     <= compare_index;
      graph_parent    <= compare_parent;
      graph_base      <= (SCORE_W+1)'(compare_pscore) + (SCORE_W+1)'(compare_logprob);
      graph_bias      <= compare_bias;
    end
  end

  // --------------------------------------------------------------------------
  // Graph delta (cycle 4)
  // --------------------------------------------------------------------------
  logic signed [DELTA_W-1:0] delta;

  assign delta = (graph_lookup ? walk_sum : DELTA_W'(0)) + DELTA_W'(graph_plus) - DELTA_W'(graph_minus) + DELTA_W'(graph_acc);

  // Scale stage registers
  logic                      scale_stage_busy;
  logic                      scale_candidate;
  logic signed [DELTA_W-1:0] scale_delta;
  logic [STATE_W-1:0]        scale_state;
  logic [TOKEN_W-1:0]        scale_token;
  logic                      scale_last;
  logic                      scale_abort;
  logic [SEQ_W-1:0]          scale_seq;
  logic [INDEX_W-1:0]        scale_index;
  logic [2:0]                scale_parent;
  logic signed [SCORE_W:0]   scale_base;
  logic                      scale_bias;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_stage_busy <= 1'b0;
    end
    else begin
      scale_stage_busy <= graph_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (graph_busy) begin
      scale_candidate <= graph_candidate;
      scale_delta     <= delta;
      scale_state     <= graph_state;
      scale_token     <= graph_token;
      scale_last      <= graph_last;
      scale_abort     <= graph_abort;
      scale_seq       <= graph_seq;
      scale_index     <= graph_index;
      scale_parent    <= graph_parent;
      scale_base      <= graph_base;
      scale_bias      <= graph_bias;
    end
  end

  // --------------------------------------------------------------------------
  // Scale (cycle 5)
  // --------------------------------------------------------------------------
  // base + ((delta * scale) >>> 4) equals (base * 16 + delta * scale) >>> 4.
  // The eight partial products and the shifted base are reduced to a sum and
  // a carry word here, and added in the next cycle. Words are 25 bits, so the
  // sum never wraps. Bias off clears the partial products.
  localparam int WIDE_W = 25;

  function automatic logic [2*WIDE_W-1:0] compress(input logic [WIDE_W-1:0] first,
                                                   input logic [WIDE_W-1:0] second,
                                                   input logic [WIDE_W-1:0] third);
    logic [WIDE_W-1:0] sum;
    logic [WIDE_W-1:0] carry;
    sum   = first ^ second ^ third;
    carry = WIDE_W'({(first & second) | (first & third) | (second & third), 1'b0});
    return {sum, carry};
  endfunction

  logic [8:0][WIDE_W-1:0] operand;
  logic [5:0][WIDE_W-1:0] level1;
  logic [3:0][WIDE_W-1:0] level2;
  logic [1:0][WIDE_W-1:0] level3;
  logic [1:0][WIDE_W-1:0] level4;

  // Partial products and base
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      operand[bit_index] = (lane_scale[bit_index] & scale_bias) ? (WIDE_W'(scale_delta) << bit_index) : '0;
    end
    operand[8] = WIDE_W'(scale_base) << 4;
  end

  // Carry-save tree, nine words to two
  assign {level1[0], level1[1]} = compress(operand[0], operand[1], operand[2]);
  assign {level1[2], level1[3]} = compress(operand[3], operand[4], operand[5]);
  assign {level1[4], level1[5]} = compress(operand[6], operand[7], operand[8]);
  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
  assign {level4[0], level4[1]} = compress(level3[0], level3[1], level2[3]);

  // Fuse stage registers
  logic                      fuse_busy;
  logic                      fuse_candidate;
  logic [WIDE_W-1:0]         fuse_sum;
  logic [WIDE_W-1:0]         fuse_carry;
  logic signed [DELTA_W-1:0] fuse_delta;
  logic [STATE_W-1:0]        fuse_state;
  logic [TOKEN_W-1:0]        fuse_token;
  logic                      fuse_last;
  logic                      fuse_abort;
  logic [SEQ_W-1:0]          fuse_seq;
  logic [INDEX_W-1:0]        fuse_index;
  logic [2:0]                fuse_parent;

  always_ff @(posedge clk) begin
    if (rst) begin
      fuse_busy <= 1'b0;
    end
    else begin
      fuse_busy <= scale_stage_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_stage_busy) begin
      fuse_candidate <= scale_candidate;
      fuse_sum       <= level4[0];
      fuse_carry     <= level4[1];
      fuse_delta     <= scale_delta;
      fuse_state     <= scale_state;
      fuse_token     <= scale_token;
      fuse_last      <= scale_last;
      fuse_abort     <= scale_abort;
      fuse_seq       <= scale_seq;
      fuse_index     <= scale_index;
      fuse_parent    <= scale_parent;
    end
  end

  // --------------------------------------------------------------------------
  // Fuse (cycle 6)
  // --------------------------------------------------------------------------
  logic signed [20:0] fuse_total;

  assign fuse_total = 21'((fuse_sum + fuse_carry) >> 4);

  // Clamp stage registers
  // The result flags are qualified here, so that their registers below do
  // not wait on the enable that loads the result word.
  logic                      clamp_busy;
  logic                      clamp_valid;
  logic                      clamp_last;
  logic                      clamp_abort;
  logic signed [20:0]        clamp_wide;
  logic signed [DELTA_W-1:0] clamp_delta;
  logic [STATE_W-1:0]        clamp_state;
  logic [TOKEN_W-1:0]        clamp_token;
  logic [SEQ_W-1:0]          clamp_seq;
  logic [INDEX_W-1:0]        clamp_index;
  logic [2:0]                clamp_parent;

  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_busy  <= 1'b0;
      clamp_valid <= 1'b0;
      clamp_last  <= 1'b0;
      clamp_abort <= 1'b0;
    end
    else begin
      clamp_busy  <= fuse_busy;
      clamp_valid <= fuse_busy & fuse_candidate;
      clamp_last  <= fuse_busy & fuse_last;
      clamp_abort <= fuse_busy & fuse_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (fuse_busy) begin
      clamp_wide   <= fuse_total;
      clamp_delta  <= fuse_delta;
      clamp_state  <= fuse_state;
      clamp_token  <= fuse_token;
      clamp_seq    <= fuse_seq;
      clamp_index  <= fuse_index;
      clamp_parent <= fuse_parent;
    end
  end

  // --------------------------------------------------------------------------
  // Saturate (cycle 7)
  // --------------------------------------------------------------------------
  logic signed [SCORE_W-1:0] fused;

  always_comb begin
    if (clamp_wide > 21'sd32767) begin
      fused = 16'sh7fff;
    end
    else if (clamp_wide < -21'sd32768) begin
      fused = 16'sh8000;
    end
    else begin
      fused = clamp_wide[SCORE_W-1:0];
    end
  end

  // Result register
  logic                      result_busy;
  logic                      result_valid;
  logic                      result_last;
  logic                      result_abort;
  logic [SEQ_W-1:0]          result_seq;
  logic signed [SCORE_W-1:0] result_score;
  logic [INDEX_W-1:0]        result_index;
  logic [2:0]                result_parent;
  logic [TOKEN_W-1:0]        result_token;
  logic signed [DELTA_W-1:0] result_delta;
  logic [STATE_W-1:0]        result_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_busy  <= 1'b0;
      result_valid <= 1'b0;
      result_last  <= 1'b0;
      result_abort <= 1'b0;
      result_seq   <= '0;
    end
    else begin
      result_busy  <= clamp_busy;
      result_valid <= clamp_valid;
      result_last  <= clamp_last;
      result_abort <= clamp_abort;
      if (clamp_busy) begin
        result_seq   <= clamp_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clamp_busy) begin
      result_score  <= fused;
      result_index  <= clamp_index;
      result_parent <= clamp_parent;
      result_token  <= clamp_token;
      result_delta  <= clamp_delta;
      result_state  <= clamp_state;
    end
  end

  assign result.valid   = result_valid;
  assign result.last    = result_last;
  assign result.dropped = result_abort;
  assign result.seq     = result_seq;
  assign result.score   = result_score;
  assign result.index   = result_index;
  assign result.parent  = result_parent;
  assign result.token   = result_token;
  assign result.delta   = result_delta;
  assign result.state   = result_state;

  assign busy = head_present | compare_busy | graph_busy | scale_stage_busy | fuse_busy | clamp_busy | result_busy;

  // --------------------------------------------------------------------------
  // Memory port
  // --------------------------------------------------------------------------
  logic         mem_pending;
  logic         mem_pending_state;
  logic [3:0]   mem_pending_part;
  logic [127:0] mem_word;
  logic [31:0]  mem_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_pending <= 1'b0;
      mem_ack     <= 1'b0;
    end
    else begin
      mem_pending <= mem_req;
      mem_ack     <= mem_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_req) begin
      mem_pending_state <= mem_sel_state;
      mem_pending_part  <= mem_part;
    end
  end

  // The 32-bit part is picked here, beside the SRAMs, so that only 32 bits a
  // lane cross the die to the configuration unit.
  assign mem_word = mem_pending_state ? {64'd0, state_rdata} : arc_rdata;

  always_comb begin
    mem_pick = '0;
    for (int part = 0; part < 4; part++) begin
      mem_pick = mem_pick | (mem_word[32*part +: 32] & {32{mem_pending_part[part]}});
    end
  end

  always_ff @(posedge clk) begin
    if (mem_pending) begin
      mem_rdata <= mem_pick;
    end
  end

endmodule
