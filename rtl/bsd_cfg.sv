// ----------------------------------------------------------------------------
// bsd_cfg.sv : registers, memory windows and status in the core clock
// ----------------------------------------------------------------------------

module bsd_cfg
  import bsd_pkg::*;
#(
  parameter int NUM_LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst,

  // request from the crossing (clk side), held stable until ack
  input  logic                 req,            // pulse
  input  logic                 req_write,
  input  logic [19:0]          req_addr,
  input  logic [31:0]          req_wdata,
  input  logic                 req_bad,        // size other than 32 bits, or unaligned
  output logic                 ack,            // pulse
  output logic [31:0]          ack_rdata,
  output logic                 ack_error,

  output logic                 run,
  output logic [7:0]           scale,
  output logic [3:0]           walk_limit,
  output logic [7:0]           hash_seed,
  output logic [7:0]           bias_en,

  // lane memories
  output logic [NUM_LANES-1:0] lane_mem_req,
  output logic                 lane_mem_write,
  output logic                 lane_mem_sel_state,
  output logic [7:0]           lane_mem_addr,
  output logic [127:0]         lane_mem_wdata,
  output logic [3:0]           lane_mem_part,  // one-hot 32-bit part to read
  input  logic [NUM_LANES-1:0] lane_mem_ack,
  input  logic [NUM_LANES-1:0][31:0] lane_mem_rdata,

  // commit memories
  output logic                 commit_mem_req,
  output logic                 commit_mem_write,
  output logic [1:0]           commit_mem_sel,
  output logic [7:0]           commit_mem_addr,
  output logic [127:0]         commit_mem_wdata,
  input  logic                 commit_mem_ack,
  input  logic [127:0]         commit_mem_rdata,

  // status and statistics
  input  logic                 idle,
  input  logic                 protocol_error,
  input  logic [NUM_LANES-1:0] lane_hop,
  input  logic [NUM_LANES-1:0] lane_limit_hit,
  input  logic                 step_committed,
  output logic                 error_any       // OR of the sticky errors
);

  // --------------------------------------------------------------------------
  // Register offsets and windows
  // --------------------------------------------------------------------------
  localparam logic [3:0] REG_CONTROL     = 4'h0;
  localparam logic [3:0] REG_STATUS      = 4'h1;
  localparam logic [3:0] REG_SCALE       = 4'h2;
  localparam logic [3:0] REG_WALK_LIMIT  = 4'h3;
  localparam logic [3:0] REG_HASH_SEED   = 4'h4;
  localparam logic [3:0] REG_BIAS_EN     = 4'h5;
  localparam logic [3:0] REG_LANE_SEL    = 4'h6;
  localparam logic [3:0] REG_PARAM       = 4'h7;
  localparam logic [3:0] REG_STEP_COUNT  = 4'h8;
  localparam logic [3:0] REG_HOP_COUNT   = 4'h9;
  localparam logic [3:0] REG_LIMIT_COUNT = 4'hA;

  localparam logic [1:0] COMMIT_BEAM     = 2'd0;
  localparam logic [1:0] COMMIT_BP0      = 2'd1;
  localparam logic [1:0] COMMIT_BP1      = 2'd2;

  localparam int         COUNT_W         = $clog2(NUM_LANES + 1);

  // --------------------------------------------------------------------------
  // Inputs from the units
  // --------------------------------------------------------------------------
  logic                 idle_sync;
  logic [NUM_LANES-1:0] hop_sync;
  logic [NUM_LANES-1:0] limit_sync;
  logic                 protocol_sync;
  logic                 committed_sync;
  logic [COUNT_W-1:0]   hop_number;
  logic [COUNT_W-1:0]   limit_number;
  logic [COUNT_W-1:0]   hop_number_q;
  logic [COUNT_W-1:0]   limit_number_q;

  // Unit flags cross the die, so they are registered here first.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_sync      <= 1'b1;
      hop_sync       <= '0;
      limit_sync     <= '0;
      protocol_sync  <= 1'b0;
      committed_sync <= 1'b0;
    end else begin
      idle_sync      <= idle;
      hop_sync       <= lane_hop;
      limit_sync     <= lane_limit_hit;
      protocol_sync  <= protocol_error;
      committed_sync <= step_committed;
    end
  end

  always_comb begin
    hop_number   = '0;
    limit_number = '0;
    for (int i = 0; i < NUM_LANES; i++) begin
      hop_number   = hop_number   + COUNT_W'(hop_sync[i]);
      limit_number = limit_number + COUNT_W'(limit_sync[i]);
    end
  end

  // The lane count is registered ahead of the 32-bit adders.
  always_ff @(posedge clk) begin
    if (rst) begin
      hop_number_q   <= '0;
      limit_number_q <= '0;
    end else begin
      hop_number_q   <= hop_number;
      limit_number_q <= limit_number;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic       window_register;
  logic       window_arc;
  logic       window_state;
  logic       window_beam;
  logic       window_bp0;
  logic       window_bp1;
  logic       window_lane;
  logic       window_commit;
  logic       word_64;
  logic [1:0] part;
  logic       part_top;
  logic [3:0] offset;
  logic [3:0] lane_sel_q;
  logic       stopped;
  logic       lane_sel_bad;
  logic       refused;

  assign offset          = req_addr[5:2];
  assign window_register = (req_addr <= 20'h00028);
  assign window_arc      = (req_addr[19:12] == 8'h10);
  assign window_state    = (req_addr[19:11] == 9'h040);
  assign window_beam     = (req_addr[19:10] == 10'h0C0);
  assign window_bp0      = (req_addr[19:12] == 8'h40);
  assign window_bp1      = (req_addr[19:12] == 8'h50);
  assign window_lane     = window_arc | window_state;
  assign window_commit   = window_beam | window_bp0 | window_bp1;

  assign word_64         = window_state | window_beam;
  assign part            = word_64 ? {1'b0, req_addr[2]} : req_addr[3:2];
  assign part_top        = word_64 ? req_addr[2] : (req_addr[3:2] == 2'd3);

  // refused accesses
  assign stopped         = ~run & idle_sync;
  assign lane_sel_bad    = (32'(lane_sel_q) >= NUM_LANES);

  assign refused = req_bad
                 | ~(window_register | window_lane | window_commit)
                 | (window_lane & ~stopped)
                 | (window_commit & req_write & ~stopped)
                 | (window_lane & ~req_write & lane_sel_bad);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        register_write;
  logic        status_write;
  logic        counter_clear_step;
  logic        counter_clear_hop;
  logic        counter_clear_limit;
  logic        access_error_set;
  logic        protocol_flag;
  logic        walk_flag;
  logic        access_flag;
  logic [31:0] step_count;
  logic [31:0] hop_count;
  logic [31:0] limit_count;
  logic [31:0] register_rdata;

  assign register_write      = req & ~refused & window_register & req_write;
  assign status_write        = register_write & (offset == REG_STATUS);
  assign counter_clear_step  = register_write & (offset == REG_STEP_COUNT);
  assign counter_clear_hop   = register_write & (offset == REG_HOP_COUNT);
  assign counter_clear_limit = register_write & (offset == REG_LIMIT_COUNT);
  assign access_error_set    = req & refused;

  // control and parameters
  always_ff @(posedge clk) begin
    if (rst) begin
      run        <= 1'b0;
      scale      <= 8'h10;
      walk_limit <= 4'hF;
      hash_seed  <= 8'h00;
      bias_en    <= 8'hFF;
      lane_sel_q <= 4'h0;
    end else if (register_write) begin
      case (offset)
        REG_CONTROL:    run        <= req_wdata[0];
        REG_SCALE:      scale      <= req_wdata[7:0];
        REG_WALK_LIMIT: walk_limit <= req_wdata[3:0];
        REG_HASH_SEED:  hash_seed  <= req_wdata[7:0];
        REG_BIAS_EN:    bias_en    <= req_wdata[7:0];
        REG_LANE_SEL:   lane_sel_q <= req_wdata[3:0];
        default:        ;
      endcase
    end
  end

  // Sticky errors: a set in the cycle of a W1C clear wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      protocol_flag <= 1'b0;
      walk_flag     <= 1'b0;
      access_flag   <= 1'b0;
      error_any     <= 1'b0;
    end else begin
      protocol_flag <= (protocol_flag & ~(status_write & req_wdata[8]))  | protocol_sync;
      walk_flag     <= (walk_flag     & ~(status_write & req_wdata[9]))  | (|limit_sync);
      access_flag   <= (access_flag   & ~(status_write & req_wdata[10])) | access_error_set;
      error_any     <= protocol_flag | walk_flag | access_flag;
    end
  end

  // Counters: events in the cycle of a clearing write are counted.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_count  <= '0;
      hop_count   <= '0;
      limit_count <= '0;
    end else begin
      step_count  <= counter_clear_step  ? 32'(committed_sync) : step_count  + 32'(committed_sync);
      hop_count   <= counter_clear_hop   ? 32'(hop_number_q)   : hop_count   + 32'(hop_number_q);
      limit_count <= counter_clear_limit ? 32'(limit_number_q) : limit_count + 32'(limit_number_q);
    end
  end

  // register read
  always_comb begin
    case (offset)
      REG_CONTROL:     register_rdata = {31'd0, run};
      REG_STATUS:      register_rdata = {21'd0, access_flag, walk_flag, protocol_flag, 7'd0, idle_sync};
      REG_SCALE:       register_rdata = {24'd0, scale};
      REG_WALK_LIMIT:  register_rdata = {28'd0, walk_limit};
      REG_HASH_SEED:   register_rdata = {24'd0, hash_seed};
      REG_BIAS_EN:     register_rdata = {24'd0, bias_en};
      REG_LANE_SEL:    register_rdata = {28'd0, lane_sel_q};
      REG_PARAM:       register_rdata = 32'(NUM_LANES);
      REG_STEP_COUNT:  register_rdata = step_count;
      REG_HOP_COUNT:   register_rdata = hop_count;
      REG_LIMIT_COUNT: register_rdata = limit_count;
      default:         register_rdata = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Memory word assembly
  // --------------------------------------------------------------------------
  logic [127:0]         staging;
  logic [127:0]         memory_wdata;
  logic [7:0]           memory_addr;
  logic [NUM_LANES-1:0] lane_select_mask;
  logic                 memory_write;
  logic [7:0]           memory_addr_q;
  logic [127:0]         memory_wdata_q;

  // The top part's write takes the lower parts from the staging register.
  always_comb begin
    memory_wdata = staging;
    if (word_64) begin
      memory_wdata[127:64] = '0;
      memory_wdata[63:32]  = req_wdata;
    end else begin
      memory_wdata[127:96] = req_wdata;
    end
  end

  always_comb begin
    memory_addr = req_addr[11:4];
    if (window_state) begin
      memory_addr = req_addr[10:3];
    end else if (window_beam) begin
      memory_addr = {1'b0, req_addr[9:3]};
    end
  end

  always_comb begin
    lane_select_mask = '0;
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_select_mask[i] = (lane_sel_q == 4'(i));
    end
  end

  // One case item a part: with the indexed part-select staging[32*part +: 32]
  // the netlist read by Yosys lost writes of part 1.
  always_ff @(posedge clk) begin
    if (req & ~refused & ~window_register & req_write) begin
      case (part)
        2'd0:    staging[31:0]   <= req_wdata;
        2'd1:    staging[63:32]  <= req_wdata;
        2'd2:    staging[95:64]  <= req_wdata;
        default: staging[127:96] <= req_wdata;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_write       <= 1'b0;
      lane_mem_sel_state <= 1'b0;
      commit_mem_sel     <= COMMIT_BEAM;
    end else if (req & ~refused & ~window_register) begin
      memory_write       <= req_write;
      lane_mem_sel_state <= window_state;
      commit_mem_sel     <= window_beam ? COMMIT_BEAM : (window_bp0 ? COMMIT_BP0 : COMMIT_BP1);
    end
  end

  always_ff @(posedge clk) begin
    if (req & ~refused & ~window_register) begin
      memory_addr_q  <= memory_addr;
      memory_wdata_q <= memory_wdata;
    end
  end

  assign lane_mem_write   = memory_write;
  assign lane_mem_addr    = memory_addr_q;
  assign lane_mem_wdata   = memory_wdata_q;
  assign commit_mem_write = memory_write;
  assign commit_mem_addr  = memory_addr_q;
  assign commit_mem_wdata = memory_wdata_q;

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------
  logic                      request_q;
  logic                      refused_q;
  logic                      finish_q;
  logic                      lane_access_q;
  logic                      write_q;
  logic                      register_read_q;
  logic [31:0]               register_word_q;
  logic [3:0]                part_mask;
  logic [NUM_LANES-1:0][3:0] lane_part_select;
  logic [3:0]                commit_part_select;

  always_comb begin
    part_mask       = '0;
    part_mask[part] = 1'b1;
  end

  // The request is decoded into flops and answered from them one cycle
  // later, so the address decode and the register read mux stay off the
  // paths into ack_rdata. Register writes still act in the request cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
    end else begin
      request_q <= req;
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      refused_q       <= refused;
      finish_q        <= refused | window_register | (req_write & ~part_top);
      lane_access_q   <= window_lane;
      write_q         <= req_write;
      register_read_q <= window_register & ~refused & ~req_write;
      register_word_q <= register_rdata;
    end
  end

  // Lane and part selects are held one-hot, one group of four per lane.
  always_ff @(posedge clk) begin
    if (req) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        lane_part_select[i] <= part_mask & {4{lane_select_mask[i] & window_lane}};
      end
      commit_part_select <= part_mask & {4{window_commit}};
      lane_mem_part      <= part_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    ACCESS_IDLE   = 3'd0,
    ACCESS_LANE   = 3'd1,
    ACCESS_COMMIT = 3'd2,
    ACCESS_GATHER = 3'd3,
    ACCESS_REPLY  = 3'd4
  } access_t;

  access_t                    access;
  logic [NUM_LANES-1:0]       lane_wait;
  logic [NUM_LANES-1:0]       lane_wait_next;
  logic [NUM_LANES-1:0][31:0] lane_pick;
  logic [NUM_LANES-1:0][31:0] lane_part;
  logic [31:0]                read_part;
  logic [31:0]                read_data;

  // lanes still to answer
  assign lane_wait_next = lane_wait & ~lane_mem_ack;

  // Each lane picks its 32-bit part beside its SRAMs. The parts are
  // registered here on arrival and meet in read_data one cycle later. Lane
  // and commit read words stay held after their acknowledge until the next
  // access, and unselected lanes register 0.
  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_pick[i] = lane_mem_rdata[i] & {32{|lane_part_select[i]}};
    end
  end

  always_ff @(posedge clk) begin
    lane_part <= lane_pick;
  end

  // part gather
  always_comb begin
    read_part = '0;
    for (int i = 0; i < NUM_LANES; i++) begin
      read_part = read_part | lane_part[i];
    end
    for (int p = 0; p < 4; p++) begin
      read_part = read_part | (commit_mem_rdata[32*p +: 32] & {32{commit_part_select[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (access == ACCESS_GATHER) begin
      read_data <= read_part;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access         <= ACCESS_IDLE;
      ack            <= 1'b0;
      ack_rdata      <= '0;
      ack_error      <= 1'b0;
      lane_mem_req   <= '0;
      lane_wait      <= '0;
      commit_mem_req <= 1'b0;
    end else begin
      ack            <= 1'b0;
      lane_mem_req   <= '0;
      commit_mem_req <= 1'b0;

      case (access)
        ACCESS_LANE: begin
          lane_wait <= lane_wait_next;
          if (lane_wait_next == '0) begin
            access <= ACCESS_GATHER;
          end
        end

        ACCESS_COMMIT: begin
          if (commit_mem_ack) begin
            access <= ACCESS_GATHER;
          end
        end

        ACCESS_GATHER: begin
          access <= ACCESS_REPLY;
        end

        ACCESS_REPLY: begin
          access    <= ACCESS_IDLE;
          ack       <= 1'b1;
          ack_rdata <= read_data;
        end

        default: begin
          if (request_q) begin
            ack_error <= refused_q;
            if (finish_q) begin
              ack       <= 1'b1;
              ack_rdata <= register_word_q & {32{register_read_q}};
            end else if (lane_access_q) begin
              access       <= ACCESS_LANE;
              lane_mem_req <= write_q ? '1 : lane_select_mask;
              lane_wait    <= write_q ? '1 : lane_select_mask;
            end else begin
              access         <= ACCESS_COMMIT;
              commit_mem_req <= 1'b1;
            end
          end
        end
      endcase
    end
  end

endmodule
