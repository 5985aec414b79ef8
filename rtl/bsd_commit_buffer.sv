// ----------------------------------------------------------------------------
// bsd_commit_buffer.sv : result output buffer behind the result register
// ----------------------------------------------------------------------------

module bsd_commit_buffer
  import bsd_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              offer,
  input  logic              push,
  input  logic [1:0]        push_type,
  input  logic              push_last,
  input  logic [LINK_W-1:0] push_data,

  output logic              res_valid,
  input  logic              res_ready,
  output logic [1:0]        res_type,
  output logic              res_last,
  output logic [LINK_W-1:0] res_data,

  output logic              token_taken,
  output logic              trace_room,
  output logic              busy
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int ENTRIES       = 2 * STEP_CREDITS + 2;
  localparam int STORE         = ENTRIES - 1;
  localparam int POINTER_W     = $clog2(STORE);
  localparam int COUNT_W       = $clog2(ENTRIES + 1);
  localparam int TRACE_ENTRIES = 2;

  typedef struct packed {
    logic [1:0]        kind;
    logic              last;
    logic [LINK_W-1:0] data;
  } entry_t;

  entry_t                store [STORE];
  entry_t                incoming;
  logic [POINTER_W-1:0]  write_pointer;
  logic [POINTER_W-1:0]  read_pointer;
  logic [COUNT_W-1:0]    stored;
  logic [1:0]            trace_count;
  logic                  pop;
  logic                  head_free;
  logic                  to_head;
  logic                  from_store;
  logic                  to_store;

  assign incoming = '{kind: push_type, last: push_last, data: push_data};

  // --------------------------------------------------------------------------
  // Routing
  // --------------------------------------------------------------------------
  assign pop        = res_valid & res_ready;
  assign head_free  = (stored == '0) & (~res_valid | pop);
  assign to_head    = push & head_free;
  assign from_store = pop & (stored != '0);
  assign to_store   = push & ~to_head;

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------
  // Every offered entry is written at the write pointer, so the write enables
  // depend on neither res_ready nor the late push decision. The pointer
  // advances only when a pushed entry stays.
  always_ff @(posedge clk) begin
    if (offer && (stored != COUNT_W'(STORE))) begin
      store[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (to_store) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_W'(to_store) - COUNT_W'(from_store);
    end
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (from_store | to_head) begin
      res_valid <= 1'b1;
    end else if (pop) begin
      res_valid <= 1'b0;
    end
  end

  // An offered entry that is not pushed loads the register while res_valid
  // stays low.
  always_ff @(posedge clk) begin
    if (rst) begin
      res_type <= RES_BEAM;
      res_last <= 1'b0;
      res_data <= '0;
    end else if (from_store) begin
      res_type <= store[read_pointer].kind;
      res_last <= store[read_pointer].last;
      res_data <= store[read_pointer].data;
    end else if (offer & head_free) begin
      res_type <= push_type;
      res_last <= push_last;
      res_data <= push_data;
    end
  end

  // --------------------------------------------------------------------------
  // TRACE occupancy
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      trace_count <= '0;
    end else begin
      trace_count <= trace_count + 2'(push & (push_type == RES_TRACE)) - 2'(pop & (res_type == RES_TRACE));
    end
  end

  assign trace_room  = (trace_count < 2'(TRACE_ENTRIES));
  assign token_taken = pop & (res_type == RES_TOKEN);
  assign busy        = res_valid | (stored != '0);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(to_store && (stored == COUNT_W'(STORE)) && !from_store))
        else $error("output buffer overflow");
    end
  end

endmodule
