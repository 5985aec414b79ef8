// ----------------------------------------------------------------------------
// bsd_trace.sv : end-of-utterance traceback through the backpointer ring
// ----------------------------------------------------------------------------

module bsd_trace
  import bsd_pkg::*;
#(
  parameter int STREAMS    = 8,
  parameter int POSITION_W = 5,
  parameter int LENGTH_W   = 16,
  parameter int OFFSET_W   = 32
) (
  input  logic                                clk,
  input  logic                                rst,

  // end of utterance at commit
  input  logic                                mark,
  input  logic [STREAM_W-1:0]                 mark_stream,
  input  logic [STREAMS-1:0][LENGTH_W-1:0]    stream_length,
  input  logic [STREAMS-1:0][POSITION_W-1:0]  stream_next,
  input  logic [STREAMS-1:0][OFFSET_W-1:0]    stream_offset,

  // backpointer ring
  input  logic                                ring_busy,
  output logic                                ring_read,
  output logic [STREAM_W+POSITION_W-1:0]      ring_addr,
  input  logic [LINK_W-1:0]                   ring_word,

  // TRACE beats
  output logic                                beat_valid,
  output logic [LINK_W-1:0]                   beat_data,
  input  logic                                beat_take,

  output logic                                pending_clear,
  output logic [STREAM_W-1:0]                 pending_clear_stream,
  output logic                                busy
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int DEPTH_W = POSITION_W + 1;
  localparam int SLOTS   = 12;

  typedef enum logic [1:0] {
    TRACE_IDLE = 2'd0,
    TRACE_LOAD = 2'd1,
    TRACE_READ = 2'd2,
    TRACE_EMIT = 2'd3
  } trace_state_t;

  trace_state_t              state;
  logic [STREAMS-1:0]        marked;
  logic [STREAMS-1:0]        marked_next;
  logic [STREAM_W-1:0]       last_served;
  logic [STREAM_W-1:0]       stream;
  logic [LENGTH_W-1:0]       length;
  logic [POSITION_W-1:0]     position;
  logic [DEPTH_W-1:0]        reads_left;
  logic [DEPTH_W-1:0]        words_left;
  logic [POSITION_W-1:0]     time_index;
  logic [2:0]                slot;
  logic                      word_pending;
  logic [1:0]                beat_number;
  logic [TOKEN_W-1:0]        tokens [RING_DEPTH];

  // --------------------------------------------------------------------------
  // Depth of a length
  // --------------------------------------------------------------------------
  function automatic logic [DEPTH_W-1:0] depth_of(input logic [LENGTH_W-1:0] steps);
    if (steps > LENGTH_W'(RING_DEPTH)) begin
      depth_of = DEPTH_W'(RING_DEPTH);
    end else begin
      depth_of = steps[DEPTH_W-1:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Round-robin choice of a marked stream
  // --------------------------------------------------------------------------
  logic                chosen_found;
  logic [STREAM_W-1:0] chosen;
  logic [STREAM_W-1:0] candidate;

  always_comb begin
    chosen_found = 1'b0;
    chosen       = last_served;
    candidate    = last_served;
    for (int k = 1; k <= STREAMS; k++) begin
      candidate = last_served + STREAM_W'(k);
      if (marked[candidate] && !chosen_found) begin
        chosen_found = 1'b1;
        chosen       = candidate;
      end
    end
  end

  // Depth of the stream being loaded
  logic [DEPTH_W-1:0] loaded_depth;

  assign loaded_depth = depth_of(stream_length[stream]);

  // --------------------------------------------------------------------------
  // Ring reads, newest first
  // --------------------------------------------------------------------------
  assign ring_read = (state == TRACE_READ) & (reads_left != '0) & ~ring_busy;
  assign ring_addr = {stream, position};

  // --------------------------------------------------------------------------
  // Beat header
  // --------------------------------------------------------------------------
  logic [DEPTH_W-1:0] depth;
  logic               truncated;
  logic [1:0]         beat_last;

  assign depth     = depth_of(length);
  assign truncated = (length > LENGTH_W'(RING_DEPTH));

  always_comb begin
    if (depth > DEPTH_W'(2 * SLOTS)) begin
      beat_last = 2'd2;
    end else if (depth > DEPTH_W'(SLOTS)) begin
      beat_last = 2'd1;
    end else begin
      beat_last = 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------
  logic final_beat;

  assign final_beat = beat_take & (beat_number == beat_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= TRACE_IDLE;
      last_served  <= '0;
      stream       <= '0;
      length       <= '0;
      position     <= '0;
      reads_left   <= '0;
      words_left   <= '0;
      time_index   <= '0;
      slot         <= '0;
      word_pending <= 1'b0;
      beat_number  <= '0;
    end else begin
      word_pending <= ring_read;

      case (state)
        TRACE_IDLE: begin
          if (chosen_found) begin
            state  <= TRACE_LOAD;
            stream <= chosen;
          end
        end

        TRACE_LOAD: begin
          state       <= TRACE_READ;
          length      <= stream_length[stream];
          position    <= stream_next[stream] - 1'b1;
          reads_left  <= loaded_depth;
          words_left  <= loaded_depth;
          time_index  <= POSITION_W'(loaded_depth - 1'b1);
          slot        <= '0;
          beat_number <= '0;
        end

        TRACE_READ: begin
          if (ring_read) begin
            position   <= position - 1'b1;
            reads_left <= reads_left - 1'b1;
          end
          if (word_pending) begin
            slot       <= ring_word[32*slot+28 +: 3];
            time_index <= time_index - 1'b1;
            words_left <= words_left - 1'b1;
          end
          if (words_left == '0) begin
            state <= TRACE_EMIT;
          end
        end

        default: begin
          if (final_beat) begin
            state       <= TRACE_IDLE;
            last_served <= stream;
          end else if (beat_take) begin
            beat_number <= beat_number + 1'b1;
          end
        end
      endcase
    end
  end

  // Token store in time order
  always_ff @(posedge clk) begin
    if (word_pending) begin
      tokens[time_index] <= ring_word[32*slot+16 +: TOKEN_W];
    end
  end

  // --------------------------------------------------------------------------
  // Marked streams
  // --------------------------------------------------------------------------
  always_comb begin
    marked_next = marked;
    if (final_beat) begin
      marked_next[stream] = 1'b0;
    end
    if (mark) begin
      marked_next[mark_stream] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marked               <= '0;
      pending_clear        <= 1'b0;
      pending_clear_stream <= '0;
    end else begin
      marked               <= marked_next;
      pending_clear        <= final_beat;
      pending_clear_stream <= stream;
    end
  end

  // --------------------------------------------------------------------------
  // TRACE beat
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][15:0] token_slot;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      token_slot[j] = '0;
      case (beat_number)
        2'd0: token_slot[j][TOKEN_W-1:0] = tokens[j];
        2'd1: token_slot[j][TOKEN_W-1:0] = tokens[SLOTS+j];
        default: begin
          if (j < RING_DEPTH - 2 * SLOTS) begin
            token_slot[j][TOKEN_W-1:0] = tokens[(2*SLOTS+j) % RING_DEPTH];
          end
        end
      endcase
      if ((DEPTH_W+1)'(beat_number) * (DEPTH_W+1)'(SLOTS) + (DEPTH_W+1)'(j) >= (DEPTH_W+1)'(depth)) begin
        token_slot[j] = '0;
      end
    end
  end

  assign beat_valid = (state == TRACE_EMIT);
  assign beat_data  = {token_slot,
                       stream_offset[stream],
                       stream, beat_number, depth, truncated, 4'b0000, length};

  assign busy = (marked != '0) | (state != TRACE_IDLE);

endmodule
