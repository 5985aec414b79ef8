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

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int STREAMS    = 8;
  localparam int POSITION_W = 5;
  localparam int LENGTH_W   = 16;
  localparam int OFFSET_W   = 32;
  localparam int BEAM_A_W   = 7;
  localparam int RING_A_W   = STREAM_W + POSITION_W;
  localparam int RING_W     = 128;
  localparam int BEAM_W     = 64;

  localparam logic [1:0]          MEM_BEAM   = 2'd0;
  localparam logic [1:0]          MEM_BP0    = 2'd1;
  localparam logic [LENGTH_W-1:0] LENGTH_MAX = '1;

  // --------------------------------------------------------------------------
  // Step at close
  // --------------------------------------------------------------------------
  step_info_t          info;
  logic                commit;
  logic                aborted;
  logic [SCORE_W-1:0]  best_score;
  logic                close_empty;

  assign info        = step_table[close_seq];
  assign commit      = close & ~close_abort;
  assign aborted     = close & close_abort;
  assign best_score  = best[0].score;
  assign close_empty = ~best[0].valid;

  // --------------------------------------------------------------------------
  // Normalise and format
  // --------------------------------------------------------------------------
  hyp_rec_t   [BEAM-1:0]  beam_record;
  token_rec_t [BEAM-1:0]  token_record;
  logic       [SCORE_W:0] difference;

  always_comb begin
    difference = '0;
    for (int i = 0; i < BEAM; i++) begin
      difference      = {best[i].score[SCORE_W-1], best[i].score} - {best_score[SCORE_W-1], best_score};
      beam_record[i]  = '0;
      token_record[i] = '0;
      if (best[i].valid) begin
        beam_record[i].valid  = 1'b1;
        beam_record[i].state  = best[i].state;
        beam_record[i].score  = difference[SCORE_W-1:0];
        beam_record[i].stream = info.stream;
        beam_record[i].eou    = info.eou;
        if (difference[SCORE_W] != difference[SCORE_W-1]) begin
          beam_record[i].score = {difference[SCORE_W], {(SCORE_W-1){~difference[SCORE_W]}}};
        end
        token_record[i].valid  = 1'b1;
        token_record[i].parent = best[i].parent;
        token_record[i].token  = best[i].token;
        token_record[i].delta  = best[i].delta;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Offset addition
  // --------------------------------------------------------------------------
  // Written as a Kogge-Stone prefix adder because synthesis maps + to a ripple
  // carry chain, which takes longer than a cycle at 32 bits.
  function automatic logic [OFFSET_W-1:0] offset_add(input logic [OFFSET_W-1:0] base,
                                                     input logic [SCORE_W-1:0]  value);
    logic [OFFSET_W-1:0] addend;
    logic [OFFSET_W-1:0] generate_bits;
    logic [OFFSET_W-1:0] propagate_bits;
    logic [OFFSET_W-1:0] group_generate;
    logic [OFFSET_W-1:0] group_propagate;
    logic [OFFSET_W-1:0] next_generate;
    logic [OFFSET_W-1:0] next_propagate;
    addend          = OFFSET_W'(signed'(value));
    generate_bits   = base & addend;
    propagate_bits  = base ^ addend;
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < OFFSET_W; span = span * 2) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int i = span; i < OFFSET_W; i++) begin
        next_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        next_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
    offset_add = propagate_bits ^ {group_generate[OFFSET_W-2:0], 1'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Step registers at close
  // --------------------------------------------------------------------------
  logic [STREAMS-1:0][OFFSET_W-1:0]   offset;
  logic [STREAMS-1:0]                 half;
  logic [STREAMS-1:0][POSITION_W-1:0] ring_next;
  logic [STREAMS-1:0][LENGTH_W-1:0]   length;
  logic                               token_valid;
  logic [LINK_W-1:0]                  token_beat;
  logic                               token_eou;
  hyp_rec_t [BEAM-1:0]                beam_records;
  logic [STREAM_W-1:0]                step_stream;
  logic                               step_sou;
  logic                               beam_half;
  logic [OFFSET_W-1:0]                beam_base;
  logic [SCORE_W-1:0]                 beam_best;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
      half        <= '0;
    end else begin
      token_valid <= commit;
      if (commit) begin
        half[info.stream] <= ~half[info.stream];
      end
    end
  end

  // An empty beam adds 0 to the old offset, and a start of utterance adds
  // the best score to 0.
  always_ff @(posedge clk) begin
    if (commit) begin
      token_beat  <= token_record;
      token_eou   <= info.eou;
      step_stream <= info.stream;
      step_sou    <= info.sou;
      beam_half   <= ~half[info.stream];
      beam_base   <= (info.sou & ~close_empty) ? '0 : offset[info.stream];
      beam_best   <= close_empty ? '0 : best_score;
    end
  end

  // --------------------------------------------------------------------------
  // Stream update, one cycle after close
  // --------------------------------------------------------------------------
  logic [POSITION_W-1:0] position;
  logic [LENGTH_W-1:0]   length_old;
  logic [LENGTH_W-1:0]   length_new;

  assign position   = step_sou ? '0 : ring_next[step_stream];
  assign length_old = length[step_stream];

  always_comb begin
    length_new = length_old + 1'b1;
    if (step_sou) begin
      length_new = LENGTH_W'(1);
    end else if (length_old == LENGTH_MAX) begin
      length_new = LENGTH_MAX;
    end
  end

  // --------------------------------------------------------------------------
  // Beam writes, one slot a cycle
  // --------------------------------------------------------------------------
  logic                beam_write;
  logic [2:0]          beam_slot;
  logic [OFFSET_W-1:0] beam_offset;
  logic [OFFSET_W-1:0] sum_base;
  logic [SCORE_W-1:0]  sum_score;
  logic [OFFSET_W-1:0] beam_absolute;

  always_ff @(posedge clk) begin
    if (rst) begin
      beam_write <= 1'b0;
      beam_slot  <= '0;
    end else if (commit) begin
      beam_write <= 1'b1;
      beam_slot  <= '0;
    end else if (beam_write) begin
      beam_write <= (beam_slot != 3'd7);
      beam_slot  <= beam_slot + 1'b1;
    end
  end

  // The records shift down so that slot 0 always holds the one being written.
  always_ff @(posedge clk) begin
    if (commit) begin
      beam_records <= beam_record;
    end else if (beam_write) begin
      beam_records <= {32'h0, beam_records[BEAM-1:1]};
    end
  end

  // Slot 0 has the normalised score 0, so its absolute score is the new
  // offset. The first write cycle therefore computes the offset.
  assign sum_base      = token_valid ? beam_base : beam_offset;
  assign sum_score     = token_valid ? beam_best : beam_records[0].score;
  assign beam_absolute = offset_add(sum_base, sum_score);

  always_ff @(posedge clk) begin
    if (rst) begin
      offset    <= '0;
      ring_next <= '0;
      length    <= '0;
    end else if (token_valid) begin
      offset[step_stream]    <= beam_absolute;
      ring_next[step_stream] <= position + 1'b1;
      length[step_stream]    <= length_new;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      beam_offset <= beam_absolute;
    end
  end

  // --------------------------------------------------------------------------
  // Traceback
  // --------------------------------------------------------------------------
  logic                  ring_read;
  logic [RING_A_W-1:0]   ring_addr;
  logic [LINK_W-1:0]     ring_word;
  logic [RING_W-1:0]     bp0_rdata;
  logic [RING_W-1:0]     bp1_rdata;
  logic                  trace_valid;
  logic [LINK_W-1:0]     trace_beat;
  logic                  trace_take;
  logic                  trace_busy;

  assign ring_word = {bp1_rdata, bp0_rdata};

  bsd_trace #(
    .STREAMS    (STREAMS),
    .POSITION_W (POSITION_W),
    .LENGTH_W   (LENGTH_W),
    .OFFSET_W   (OFFSET_W)
  ) u_trace (
    .clk                  (clk),
    .rst                  (rst),
    .mark                 (token_valid & token_eou),
    .mark_stream          (step_stream),
    .stream_length        (length),
    .stream_next          (ring_next),
    .stream_offset        (offset),
    .ring_busy            (token_valid),
    .ring_read            (ring_read),
    .ring_addr            (ring_addr),
    .ring_word            (ring_word),
    .beat_valid           (trace_valid),
    .beat_data            (trace_beat),
    .beat_take            (trace_take),
    .pending_clear        (pending_clear),
    .pending_clear_stream (pending_clear_stream),
    .busy                 (trace_busy)
  );

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------
  logic              step_push;
  logic              offer;
  logic              push;
  logic [1:0]        push_type;
  logic              push_last;
  logic [LINK_W-1:0] push_data;
  logic              token_taken;
  logic              trace_room;
  logic              buffer_busy;

  // Step beats go first, so they always find the room their credits reserve.
  // A TRACE beat also waits in an abort close, so the data select uses close.
  assign step_push  = commit | token_valid;
  assign trace_take = trace_valid & ~close & ~token_valid & trace_room;
  assign push       = step_push | trace_take;
  assign offer      = close | token_valid | trace_valid;

  always_comb begin
    push_type = RES_TRACE;
    push_last = 1'b1;
    push_data = trace_beat;
    if (close) begin
      push_type = RES_BEAM;
      push_last = 1'b0;
      push_data = beam_record;
    end else if (token_valid) begin
      push_type = RES_TOKEN;
      push_data = token_beat;
    end
  end

  bsd_commit_buffer u_buffer (
    .clk         (clk),
    .rst         (rst),
    .offer       (offer),
    .push        (push),
    .push_type   (push_type),
    .push_last   (push_last),
    .push_data   (push_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_type    (res_type),
    .res_last    (res_last),
    .res_data    (res_data),
    .token_taken (token_taken),
    .trace_room  (trace_room),
    .busy        (buffer_busy)
  );

  // --------------------------------------------------------------------------
  // Configuration access
  // --------------------------------------------------------------------------
  logic                read_pending;
  logic [1:0]          read_sel;
  logic [7:0]          read_addr;
  logic                write_beam;
  logic                write_bp0;
  logic                write_bp1;
  logic                read_beam;
  logic                read_bp0;
  logic                read_bp1;
  logic                access_done;
  logic                access_read;
  logic [1:0]          access_sel;
  logic [BEAM_W-1:0]   beam_rdata;

  // Writes arrive only while stopped and idle, so every SRAM is free for them.
  assign write_beam = mem_req & mem_write & (mem_sel == MEM_BEAM);
  assign write_bp0  = mem_req & mem_write & (mem_sel == MEM_BP0);
  assign write_bp1  = mem_req & mem_write & mem_sel[1];

  // Reads take cycles left by commit writes and traceback
  assign read_beam = read_pending & (read_sel == MEM_BEAM) & ~beam_write;
  assign read_bp0  = read_pending & (read_sel == MEM_BP0) & ~token_valid & ~ring_read;
  assign read_bp1  = read_pending & read_sel[1] & ~token_valid & ~ring_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_sel     <= MEM_BEAM;
      read_addr    <= '0;
    end else if (mem_req & ~mem_write) begin
      read_pending <= 1'b1;
      read_sel     <= mem_sel;
      read_addr    <= mem_addr;
    end else if (read_beam | read_bp0 | read_bp1) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
      access_read <= 1'b0;
      access_sel  <= MEM_BEAM;
    end else begin
      access_done <= read_beam | read_bp0 | read_bp1 | (mem_req & mem_write);
      access_read <= read_beam | read_bp0 | read_bp1;
      access_sel  <= read_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ack   <= 1'b0;
      mem_rdata <= '0;
    end else begin
      mem_ack <= access_done;
      if (access_done & access_read) begin
        case (access_sel)
          MEM_BEAM: mem_rdata <= RING_W'(beam_rdata);
          MEM_BP0:  mem_rdata <= bp0_rdata;
          default:  mem_rdata <= bp1_rdata;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beam SRAM
  // --------------------------------------------------------------------------
  logic                beam_ce;
  logic                beam_we;
  logic [BEAM_A_W-1:0] beam_addr;
  logic [BEAM_W-1:0]   beam_wdata;

  always_comb begin
    beam_ce    = beam_write | write_beam | read_beam;
    beam_we    = beam_write | write_beam;
    beam_addr  = {step_stream, beam_half, beam_slot};
    beam_wdata = {beam_absolute, beam_records[0]};
    if (!beam_write) begin
      beam_addr  = write_beam ? mem_addr[BEAM_A_W-1:0] : read_addr[BEAM_A_W-1:0];
      beam_wdata = mem_wdata[BEAM_W-1:0];
    end
  end

  bsd_sram_128x64 u_beam_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (beam_ce),
    .we      (beam_we),
    .addr    (beam_addr),
    .wdata   (beam_wdata),
    .rdata   (beam_rdata)
  );

  // --------------------------------------------------------------------------
  // Backpointer SRAMs
  // --------------------------------------------------------------------------
  logic                bp0_ce;
  logic                bp1_ce;
  logic                bp_we;
  logic [RING_A_W-1:0] bp_addr;
  logic [LINK_W-1:0]   bp_wdata;

  always_comb begin
    bp0_ce   = token_valid | ring_read | write_bp0 | read_bp0;
    bp1_ce   = token_valid | ring_read | write_bp1 | read_bp1;
    bp_we    = token_valid | write_bp0 | write_bp1;
    bp_addr  = {step_stream, position};
    bp_wdata = token_beat;
    if (!token_valid) begin
      bp_addr  = ring_read ? ring_addr : (mem_req & mem_write) ? mem_addr : read_addr;
      bp_wdata = {mem_wdata, mem_wdata};
    end
  end

  bsd_sram_256x128 u_bp0_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bp0_ce),
    .we      (bp_we),
    .addr    (bp_addr),
    .wdata   (bp_wdata[RING_W-1:0]),
    .rdata   (bp0_rdata)
  );

  bsd_sram_256x128 u_bp1_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bp1_ce),
    .we      (bp_we),
    .addr    (bp_addr),
    .wdata   (bp_wdata[LINK_W-1:RING_W]),
    .rdata   (bp1_rdata)
  );

  // --------------------------------------------------------------------------
  // Credits and status
  // --------------------------------------------------------------------------
  logic retire_wait;

  // An abort in the cycle a TOKEN beat is taken returns its credit one cycle
  // later, because step_retire carries one credit a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_retire    <= 1'b0;
      retire_wait    <= 1'b0;
      step_committed <= 1'b0;
    end else begin
      step_retire    <= token_taken | aborted | retire_wait;
      retire_wait    <= token_taken & (aborted | retire_wait);
      step_committed <= commit;
    end
  end

  assign busy = buffer_busy | token_valid | beam_write | trace_busy | read_pending | access_done | retire_wait;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(commit && beam_write && (beam_slot != 3'd7)))
        else $error("commit within 8 cycles of the previous commit");
      assert (!(aborted && retire_wait))
        else $error("abort while an earlier abort credit waits");
      assert (!(mem_req && mem_write && (beam_write || token_valid || trace_busy)))
        else $error("memory write while a step or traceback is in progress");
      assert (!(mem_req && (read_pending || access_done)))
        else $error("memory request while the previous one is in progress");
    end
  end

endmodule
