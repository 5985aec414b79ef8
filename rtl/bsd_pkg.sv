// ----------------------------------------------------------------------------
// bsd_pkg.sv : shared widths, record layouts and unit interfaces
// ----------------------------------------------------------------------------

package bsd_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int STATE_W    = 9;
  localparam int TOKEN_W    = 12;
  localparam int SCORE_W    = 16;
  localparam int DELTA_W    = 16;
  localparam int STREAM_W   = 3;
  localparam int INDEX_W    = 6;     // candidate index = beat * 8 + position
  localparam int SEQ_W      = 2;     // step sequence number, modulo 4
  localparam int BEAM       = 8;
  localparam int BEATS      = 8;     // candidate beats in a step
  localparam int LINK_W     = 256;
  localparam int RING_DEPTH = 32;
  localparam int STEP_CREDITS = 3;   // steps admitted ahead of their result beats
  localparam int LANE_FIFO  = 4;

  // --------------------------------------------------------------------------
  // Link records (32 bits each, record i at link bits 32*i+31 .. 32*i)
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                valid;      // 31
    logic [STATE_W-1:0]  state;      // 30:22
    logic [SCORE_W-1:0]  score;      // 21:6, signed
    logic [STREAM_W-1:0] stream;     // 5:3
    logic                sou;        // 2
    logic                eou;        // 1
    logic                spare;      // 0, sent as 0
  } hyp_rec_t;

  typedef struct packed {
    logic                valid;      // 31
    logic [2:0]          parent;     // 30:28
    logic [TOKEN_W-1:0]  token;      // 27:16, 0 = blank
    logic [SCORE_W-1:0]  logprob;    // 15:0, signed
  } cand_rec_t;

  typedef struct packed {
    logic                valid;      // 31
    logic [2:0]          parent;     // 30:28
    logic [TOKEN_W-1:0]  token;      // 27:16
    logic [DELTA_W-1:0]  delta;      // 15:0, signed
  } token_rec_t;

  // Result types on res_type
  localparam logic [1:0] RES_BEAM  = 2'd0;
  localparam logic [1:0] RES_TOKEN = 2'd1;
  localparam logic [1:0] RES_TRACE = 2'd2;

  // --------------------------------------------------------------------------
  // Graph memories
  // --------------------------------------------------------------------------
  // Arc (64 bits, way 0 in word bits 63:0, way 1 in 127:64)
  typedef struct packed {
    logic                valid;      // 63
    logic [STATE_W-1:0]  src;        // 62:54
    logic [TOKEN_W-1:0]  token;      // 53:42
    logic [STATE_W-1:0]  dst;        // 41:33
    logic [7:0]          weight;     // 32:25, signed
    logic [7:0]          dst_u;      // 24:17, signed, u of the destination state
    logic [16:0]         spare;      // 16:0, written as 0
  } arc_t;

  // State record (32 bits, state s at word s[8:1], half s[0])
  typedef struct packed {
    logic [STATE_W-1:0]  fail;       // 31:23
    logic [6:0]          backoff;    // 22:16, signed
    logic [7:0]          acc;        // 15:8, signed
    logic [7:0]          u;          // 7:0, signed
  } state_rec_t;

  // --------------------------------------------------------------------------
  // Ingress to lane: one FIFO entry
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                marker;     // no candidate: end marker of a dropped step
    logic                last;       // last entry of this step for this lane
    logic                dropped;    // step dropped (set with marker)
    logic [SEQ_W-1:0]    seq;
    logic                valid;      // candidate valid and parent valid
    logic [INDEX_W-1:0]  index;
    logic [2:0]          parent;
    logic [STATE_W-1:0]  pstate;     // parent's graph state
    logic [SCORE_W-1:0]  pscore;     // parent's score
    logic [TOKEN_W-1:0]  token;
    logic [SCORE_W-1:0]  logprob;
    logic                eou;        // step ends the utterance
    logic                bias_en;    // stream's bias enable
  } lane_in_t;

  // --------------------------------------------------------------------------
  // Lane to sorter: one result a cycle
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                valid;      // a candidate to rank
    logic                last;       // end of this step in this lane
    logic                dropped;
    logic [SEQ_W-1:0]    seq;
    logic [SCORE_W-1:0]  score;      // fused score
    logic [INDEX_W-1:0]  index;
    logic [2:0]          parent;
    logic [TOKEN_W-1:0]  token;
    logic [DELTA_W-1:0]  delta;
    logic [STATE_W-1:0]  state;      // new graph state
  } lane_out_t;

  // Sorter output entry (ranked, best first)
  typedef struct packed {
    logic                valid;
    logic [SCORE_W-1:0]  score;
    logic [2:0]          parent;
    logic [TOKEN_W-1:0]  token;
    logic [DELTA_W-1:0]  delta;
    logic [STATE_W-1:0]  state;
  } ranked_t;

  // Step record kept by ingress, read by commit at close
  typedef struct packed {
    logic [STREAM_W-1:0] stream;
    logic                sou;
    logic                eou;
  } step_info_t;

endpackage
