// ----------------------------------------------------------------------------
// bsd_ingress.sv : link port, framing, admission and dispatch
// ----------------------------------------------------------------------------

module bsd_ingress
  import bsd_pkg::*;
#(
  parameter int NUM_LANES = 6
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


  // --------------------------------------------------------------------------
  // Dispatch plan
  // --------------------------------------------------------------------------
  // Each dispatch cycle takes WINDOW candidates in index order. A window
  // starts inside the head beat and may run into the next one.
  localparam int WINDOW     = (NUM_LANES < 8) ? NUM_LANES : 8;
  localparam int DISPATCHES = (BEAM * BEATS + WINDOW - 1) / WINDOW;
  localparam int DISPATCH_W = $clog2(DISPATCHES);
  localparam int SLOTS      = 3;
  localparam int CREDIT_W   = $clog2(LANE_FIFO + 1);

  typedef struct packed {
    logic               target;    // the lane takes a candidate
    logic               last;      // the lane's final candidate of the step
    logic [3:0]         source;    // record 0 to 7 of the head beat, 8 to 15 of the next
    logic [INDEX_W-1:0] index;
  } lane_plan_t;

  typedef struct packed {
    logic               pop_head;  // the window ends the head beat
    logic               use_next;  // the window needs the next beat
  } window_plan_t;

  typedef lane_plan_t   [DISPATCHES-1:0][NUM_LANES-1:0] lane_table_t;
  typedef window_plan_t [DISPATCHES-1:0]                window_table_t;

  function automatic lane_table_t make_lane_table();
    lane_table_t table_value;
    int          base;
    int          offset;
    for (int k = 0; k < DISPATCHES; k++) begin
      base = k * WINDOW;
      for (int j = 0; j < NUM_LANES; j++) begin
        offset = (((j - base) % NUM_LANES) + NUM_LANES) % NUM_LANES;
        table_value[k][j].target = (offset < WINDOW) && (base + offset < BEAM * BEATS);
        table_value[k][j].last   = (base + offset >= BEAM * BEATS - NUM_LANES);
        table_value[k][j].source = 4'((base % BEAM) + offset);
        table_value[k][j].index  = INDEX_W'(base + offset);
      end
    end
    return table_value;
  endfunction

  function automatic window_table_t make_window_table();
    window_table_t table_value;
    int            base;
    for (int k = 0; k < DISPATCHES; k++) begin
      base = k * WINDOW;
      table_value[k].pop_head = ((base % BEAM) + WINDOW >= BEAM) || (k == DISPATCHES - 1);
      table_value[k].use_next = ((base % BEAM) + WINDOW > BEAM) && (base / BEAM < BEATS - 1);
    end
    return table_value;
  endfunction

  localparam lane_table_t   LANE_TABLE   = make_lane_table();
  localparam window_table_t WINDOW_TABLE = make_window_table();

  // --------------------------------------------------------------------------
  // Port register and skid
  // --------------------------------------------------------------------------
  logic [1:0]                   count;
  logic [1:0]                   write_slot;
  logic [SLOTS-1:0]             slot_sop;
  logic [SLOTS-1:0][LINK_W-1:0] slot_data;
  logic                         accept;
  logic                         pop;
  logic [2:0]                   fill;
  logic [2:0]                   candidate_beats;
  logic                         eighth_next;

  assign accept     = cand_valid & cand_ready;
  assign write_slot = count - 2'(pop);

  // Candidate beats taken since the last hypothesis beat, modulo 8
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_beats <= '0;
    end else if (accept) begin
      candidate_beats <= cand_sop ? 3'd0 : candidate_beats + 3'd1;
    end
  end

  // A beat may arrive in every cycle that cand_ready was high, so ready
  // counts that beat as taken whether or not it came.
  assign fill = 3'(count) + 3'(cand_ready) - 3'(pop);

  // A step's eighth candidate beat is taken only while at most one beat is
  // held ahead of it. Its candidates fill two dispatch rows at 6 lanes, so
  // at most one row is then left ahead of them, and the step's result comes
  // within 14 cycles of the beat.
  assign eighth_next = (candidate_beats == 3'd7) | ((candidate_beats == 3'd6) & cand_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= '0;
      cand_ready <= 1'b0;
    end else begin
      count      <= count - 2'(pop) + 2'(accept);
      cand_ready <= fill < (eighth_next ? 3'(SLOTS - 1) : 3'(SLOTS));
    end
  end

  // The beat goes to the first free slot after this cycle's shift.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (cand_ready & (write_slot == 2'(i))) begin
        slot_sop[i]  <= cand_sop;
        slot_data[i] <= cand_data;
      end else if (pop & (i < SLOTS - 1)) begin
        slot_sop[i]  <= slot_sop[(i + 1) % SLOTS];
        slot_data[i] <= slot_data[(i + 1) % SLOTS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head beat
  // --------------------------------------------------------------------------
  hyp_rec_t  [BEAM-1:0] head_hyp;
  cand_rec_t [BEAM-1:0] head_cand;
  cand_rec_t [BEAM-1:0] next_cand;
  logic                 head_valid;
  logic                 next_valid;
  logic                 head_sop;
  logic                 next_sop;
  logic                 hyp_consistent;

  assign head_valid = (count != 2'd0);
  assign next_valid = (count >= 2'd2);
  assign head_sop   = slot_sop[0];
  assign next_sop   = slot_sop[1];
  assign head_hyp   = slot_data[0];
  assign head_cand  = slot_data[0];
  assign next_cand  = slot_data[1];

  // Valid records agree with record 0
  // Invalid slots are skipped, because a looped-back BEAM beat has all-zero
  // invalid slots whatever its stream.
  always_comb begin
    hyp_consistent = head_hyp[0].valid;
    for (int i = 1; i < BEAM; i++) begin
      if (head_hyp[i].valid &&
          {head_hyp[i].stream, head_hyp[i].sou, head_hyp[i].eou} !=
          {head_hyp[0].stream, head_hyp[0].sou, head_hyp[0].eou}) begin
        hyp_consistent = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step state
  // --------------------------------------------------------------------------
  logic                  in_step;
  logic [DISPATCH_W-1:0] dispatch;
  logic                  abort_active;
  logic [NUM_LANES-1:0]  marker_wait;
  logic [NUM_LANES-1:0]  last_sent;
  logic [SEQ_W-1:0]      step_seq;
  logic [STREAM_W-1:0]   step_stream;
  logic                  step_eou;
  logic                  step_bias;
  logic [SEQ_W-1:0]      seq_next;
  logic [1:0]            step_credits;
  logic [7:0]            pending;

  logic [BEAM-1:0]               hyp_valid;
  logic [BEAM-1:0][STATE_W-1:0]  hyp_state;
  logic [BEAM-1:0][SCORE_W-1:0]  hyp_score;

  logic [NUM_LANES-1:0][CREDIT_W-1:0] lane_credit;
  logic [NUM_LANES-1:0]               lane_pop_sync;
  logic [NUM_LANES-1:0]               credit_free;

  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      credit_free[j] = (lane_credit[j] != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Candidate entries
  // --------------------------------------------------------------------------
  lane_in_t  [NUM_LANES-1:0] candidate_entry;
  logic      [NUM_LANES-1:0] window_target;
  logic      [NUM_LANES-1:0] window_last;
  cand_rec_t                 record;

  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      if (LANE_TABLE[dispatch][j].source[3]) begin
        record = next_cand[LANE_TABLE[dispatch][j].source[2:0]];
      end else begin
        record = head_cand[LANE_TABLE[dispatch][j].source[2:0]];
      end

      window_target[j]            = LANE_TABLE[dispatch][j].target;
      window_last[j]              = LANE_TABLE[dispatch][j].last;

      candidate_entry[j].marker   = 1'b0;
      candidate_entry[j].last     = LANE_TABLE[dispatch][j].last;
      candidate_entry[j].dropped    = 1'b0;
      candidate_entry[j].seq      = step_seq;
      candidate_entry[j].valid    = record.valid & hyp_valid[record.parent];
      candidate_entry[j].index    = LANE_TABLE[dispatch][j].index;
      candidate_entry[j].parent   = record.parent;
      candidate_entry[j].pstate   = hyp_state[record.parent];
      candidate_entry[j].pscore   = hyp_score[record.parent];
      candidate_entry[j].token    = record.token;
      candidate_entry[j].logprob  = record.logprob;
      candidate_entry[j].eou      = step_eou;
      candidate_entry[j].bias_en  = step_bias;
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic                 admit_allowed;
  logic                 admit;
  logic                 abort_start;
  logic                 abort_done;
  logic                 dispatch_go;
  logic                 protocol_event;
  logic [NUM_LANES-1:0] marker_push;

  assign admit_allowed = run & (step_credits != 2'd0) & ~pending[head_hyp[0].stream];
  assign marker_push   = {NUM_LANES{abort_active}} & marker_wait & credit_free;
  assign abort_done    = abort_active & ((marker_wait & ~marker_push) == '0);

  always_comb begin
    pop            = 1'b0;
    admit          = 1'b0;
    abort_start    = 1'b0;
    dispatch_go    = 1'b0;
    protocol_event = 1'b0;

    if (!abort_active && head_valid) begin
      if (head_sop) begin
        if (in_step) begin
          abort_start    = 1'b1;
          protocol_event = 1'b1;
        end else if (!hyp_consistent) begin
          pop            = 1'b1;
          protocol_event = 1'b1;
        end else if (admit_allowed) begin
          pop            = 1'b1;
          admit          = 1'b1;
        end
      end else if (!in_step) begin
        pop            = 1'b1;
        protocol_event = 1'b1;
      end else if (WINDOW_TABLE[dispatch].use_next && !next_valid) begin
        // Wait for the beat that completes the window.
        pop            = 1'b0;
      end else if (WINDOW_TABLE[dispatch].use_next && next_sop) begin
        // The step is cut short, so the head's remaining candidates are dropped.
        pop            = 1'b1;
      end else if ((window_target & ~credit_free) == '0) begin
        dispatch_go    = 1'b1;
        pop            = WINDOW_TABLE[dispatch].pop_head;
      end
    end
  end

  // lane outputs
  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      lane_entry[j] = candidate_entry[j];
      if (abort_active) begin
        lane_entry[j]        = '0;
        lane_entry[j].marker = 1'b1;
        lane_entry[j].dropped  = 1'b1;
        lane_entry[j].last   = 1'b1;
        lane_entry[j].seq    = step_seq;
      end
    end
  end

  assign lane_push = marker_push | ({NUM_LANES{dispatch_go}} & window_target);

  // --------------------------------------------------------------------------
  // Framing and dispatch state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      in_step      <= 1'b0;
      dispatch     <= '0;
      abort_active <= 1'b0;
      marker_wait  <= '0;
      last_sent    <= '0;
    end else begin
      if (admit) begin
        in_step   <= 1'b1;
        dispatch  <= '0;
        last_sent <= '0;
      end

      if (dispatch_go) begin
        last_sent <= last_sent | (window_target & window_last);
        if (32'(dispatch) == DISPATCHES - 1) begin
          in_step  <= 1'b0;
          dispatch <= '0;
        end else begin
          dispatch <= dispatch + 1'b1;
        end
      end

      if (abort_start) begin
        abort_active <= 1'b1;
        marker_wait  <= ~last_sent;
      end else if (abort_active) begin
        marker_wait  <= marker_wait & ~marker_push;
        if (abort_done) begin
          abort_active <= 1'b0;
          in_step      <= 1'b0;
          dispatch     <= '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------
  logic [7:0] pending_set;
  logic [7:0] pending_reset;

  always_comb begin
    pending_set   = '0;
    pending_reset = '0;
    if (admit & head_hyp[0].eou) begin
      pending_set[head_hyp[0].stream] = 1'b1;
    end
    if (pending_clear) begin
      pending_reset[pending_clear_stream] = 1'b1;
    end
    if (abort_start & step_eou) begin
      pending_reset[step_stream] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_next     <= '0;
      step_credits <= 2'(STEP_CREDITS);
      pending      <= '0;
      step_seq     <= '0;
      step_stream  <= '0;
      step_eou     <= 1'b0;
      step_bias    <= 1'b0;
      step_table   <= '0;
    end else begin
      step_credits <= step_credits - 2'(admit) + 2'(step_retire);
      pending      <= (pending | pending_set) & ~pending_reset;
      if (admit) begin
        seq_next                     <= seq_next + 1'b1;
        step_seq                     <= seq_next;
        step_stream                  <= head_hyp[0].stream;
        step_eou                     <= head_hyp[0].eou;
        step_bias                    <= bias_en[head_hyp[0].stream];
        step_table[seq_next].stream  <= head_hyp[0].stream;
        step_table[seq_next].sou     <= head_hyp[0].sou;
        step_table[seq_next].eou     <= head_hyp[0].eou;
      end
    end
  end

  // hypothesis file
  always_ff @(posedge clk) begin
    if (admit) begin
      for (int i = 0; i < BEAM; i++) begin
        hyp_valid[i] <= head_hyp[i].valid;
        hyp_state[i] <= head_hyp[i].state;
        hyp_score[i] <= head_hyp[i].score;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane credits
  // --------------------------------------------------------------------------
  // Pops cross the die, so they are registered here before they count.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pop_sync <= '0;
      for (int j = 0; j < NUM_LANES; j++) begin
        lane_credit[j] <= CREDIT_W'(LANE_FIFO);
      end
    end else begin
      lane_pop_sync <= lane_pop;
      for (int j = 0; j < NUM_LANES; j++) begin
        lane_credit[j] <= lane_credit[j] - CREDIT_W'(lane_push[j]) + CREDIT_W'(lane_pop_sync[j]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic credits_out;

  always_comb begin
    credits_out = 1'b0;
    for (int j = 0; j < NUM_LANES; j++) begin
      if (lane_credit[j] != CREDIT_W'(LANE_FIFO)) begin
        credits_out = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= protocol_event;
    end
  end

  assign busy = head_valid | in_step | abort_active | credits_out;

endmodule
