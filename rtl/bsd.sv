// ----------------------------------------------------------------------------
// bsd.sv : beam-search decoder top level
// ----------------------------------------------------------------------------

module bsd
  import bsd_pkg::*;
#(
  parameter int NUM_LANES = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hclk,
  input  logic              hresetn,

  // candidate link
  input  logic              cand_valid,
  output logic              cand_ready,
  input  logic              cand_sop,
  input  logic [LINK_W-1:0] cand_data,

  // result stream
  output logic              res_valid,
  input  logic              res_ready,
  output logic [1:0]        res_type,
  output logic              res_last,
  output logic [LINK_W-1:0] res_data,

  // AHB-Lite slave
  input  logic              ahb_hsel,
  input  logic [19:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  // Every beat is taken as a single transfer, so hburst and hprot are not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]        ahb_hburst,
  input  logic [3:0]        ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic              ahb_irq,

  // test
  input  logic              scan_en,
  input  logic              test_mode,
  // Scan chains are stitched after placement, so scan_in is not read here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]       scan_out
);

  // --------------------------------------------------------------------------
  // Reset synchronisers
  // --------------------------------------------------------------------------
  logic rst_n_core;
  logic rst_n_hclk;
  logic hresetn_core;
  logic rst_core;
  logic clk_reset_in_h;
  logic hreset_in_clk;
  logic crossing_reset_clk;
  logic crossing_reset_hclk;

  bsd_sync2 #(
    .WIDTH (1)
  ) u_sync_rst_core (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_core)
  );

  bsd_sync2 #(
    .WIDTH (1)
  ) u_sync_rst_hclk (
    .clk (hclk),
    .d   (rst_n),
    .q   (rst_n_hclk)
  );

  bsd_sync2 #(
    .WIDTH (1)
  ) u_sync_hreset_clk (
    .clk (clk),
    .d   (hresetn),
    .q   (hresetn_core)
  );

  // test mode bypass
  assign rst_core       = test_mode ? ~rst_n   : ~rst_n_core;
  assign clk_reset_in_h = test_mode ? ~rst_n   : ~rst_n_hclk;
  assign hreset_in_clk  = test_mode ? ~hresetn : ~hresetn_core;

  // crossing resets
  assign crossing_reset_clk  = rst_core | hreset_in_clk;
  assign crossing_reset_hclk = ~hresetn | clk_reset_in_h;

  // --------------------------------------------------------------------------
  // Configuration path
  // --------------------------------------------------------------------------
  logic        error_any;
  logic        error_hclk;
  logic        start;
  logic        start_write;
  logic [19:0] start_addr;
  logic [31:0] start_wdata;
  logic        start_bad;
  logic        done;
  logic [31:0] done_rdata;
  logic        done_error;
  logic        req;
  logic        req_write;
  logic [19:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_bad;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  bsd_sync2 #(
    .WIDTH (1)
  ) u_sync_error (
    .clk (hclk),
    .d   (error_any),
    .q   (error_hclk)
  );

  bsd_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk_reset     (clk_reset_in_h),
    .error_any     (error_hclk),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .start         (start),
    .start_write   (start_write),
    .start_addr    (start_addr),
    .start_wdata   (start_wdata),
    .start_bad     (start_bad),
    .done          (done),
    .done_rdata    (done_rdata),
    .done_error    (done_error)
  );

  bsd_cdc u_cdc (
    .hclk        (hclk),
    .hclk_rst    (crossing_reset_hclk),
    .start       (start),
    .start_write (start_write),
    .start_addr  (start_addr),
    .start_wdata (start_wdata),
    .start_bad   (start_bad),
    .done        (done),
    .done_rdata  (done_rdata),
    .done_error  (done_error),
    .clk         (clk),
    .clk_rst     (crossing_reset_clk),
    .core_rst    (rst_core),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_bad     (req_bad),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

  logic                              run;
  logic [7:0]                        scale;
  logic [3:0]                        walk_limit;
  logic [7:0]                        hash_seed;
  logic [7:0]                        bias_en;
  logic [NUM_LANES-1:0]              lane_mem_req;
  logic                              lane_mem_write;
  logic                              lane_mem_sel_state;
  logic [7:0]                        lane_mem_addr;
  logic [127:0]                      lane_mem_wdata;
  logic [NUM_LANES-1:0]              lane_mem_ack;
  logic [3:0]                        lane_mem_part;
  logic [NUM_LANES-1:0][31:0]        lane_mem_rdata;
  logic                              commit_mem_req;
  logic                              commit_mem_write;
  logic [1:0]                        commit_mem_sel;
  logic [7:0]                        commit_mem_addr;
  logic [127:0]                      commit_mem_wdata;
  logic                              commit_mem_ack;
  logic [127:0]                      commit_mem_rdata;
  logic                              idle;
  logic                              protocol_error;
  logic [NUM_LANES-1:0]              lane_hop;
  logic [NUM_LANES-1:0]              lane_limit_hit;
  logic                              step_committed;

  bsd_cfg #(
    .NUM_LANES (NUM_LANES)
  ) u_cfg (
    .clk                (clk),
    .rst                (rst_core),
    .req                (req),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_bad            (req_bad),
    .ack                (ack),
    .ack_rdata          (ack_rdata),
    .ack_error          (ack_error),
    .run                (run),
    .scale              (scale),
    .walk_limit         (walk_limit),
    .hash_seed          (hash_seed),
    .bias_en            (bias_en),
    .lane_mem_req       (lane_mem_req),
    .lane_mem_write     (lane_mem_write),
    .lane_mem_sel_state (lane_mem_sel_state),
    .lane_mem_addr      (lane_mem_addr),
    .lane_mem_wdata     (lane_mem_wdata),
    .lane_mem_part      (lane_mem_part),
    .lane_mem_ack       (lane_mem_ack),
    .lane_mem_rdata     (lane_mem_rdata),
    .commit_mem_req     (commit_mem_req),
    .commit_mem_write   (commit_mem_write),
    .commit_mem_sel     (commit_mem_sel),
    .commit_mem_addr    (commit_mem_addr),
    .commit_mem_wdata   (commit_mem_wdata),
    .commit_mem_ack     (commit_mem_ack),
    .commit_mem_rdata   (commit_mem_rdata),
    .idle               (idle),
    .protocol_error     (protocol_error),
    .lane_hop           (lane_hop),
    .lane_limit_hit     (lane_limit_hit),
    .step_committed     (step_committed),
    .error_any          (error_any)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0]              lane_push;
  lane_in_t [NUM_LANES-1:0]          lane_entry;
  logic [NUM_LANES-1:0]              lane_pop;
  step_info_t [3:0]                  step_table;
  logic                              step_retire;
  logic                              pending_clear;
  logic [STREAM_W-1:0]               pending_clear_stream;
  logic                              ingress_busy;

  bsd_ingress #(
    .NUM_LANES (NUM_LANES)
  ) u_ingress (
    .clk                  (clk),
    .rst                  (rst_core),
    .cand_valid           (cand_valid),
    .cand_ready           (cand_ready),
    .cand_sop             (cand_sop),
    .cand_data            (cand_data),
    .run                  (run),
    .bias_en              (bias_en),
    .lane_push            (lane_push),
    .lane_entry           (lane_entry),
    .lane_pop             (lane_pop),
    .step_table           (step_table),
    .step_retire          (step_retire),
    .pending_clear        (pending_clear),
    .pending_clear_stream (pending_clear_stream),
    .protocol_error       (protocol_error),
    .busy                 (ingress_busy)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0][SEQ_W-1:0]   done_seq;
  logic [(1<<SEQ_W)-1:0]             step_open;
  lane_out_t [NUM_LANES-1:0]         lane_result;
  logic [NUM_LANES-1:0]              lane_busy;

  bsd_barrier #(
    .NUM_LANES (NUM_LANES)
  ) u_barrier (
    .clk       (clk),
    .rst       (rst_core),
    .done_seq  (done_seq),
    .step_open (step_open)
  );

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    bsd_lane u_lane (
      .clk           (clk),
      .rst           (rst_core),
      .scan_en       (scan_en),
      .push          (lane_push[i]),
      .entry         (lane_entry[i]),
      .pop           (lane_pop[i]),
      .done_seq      (done_seq[i]),
      .step_open     (step_open),
      .hash_seed     (hash_seed),
      .walk_limit    (walk_limit),
      .scale         (scale),
      .mem_req       (lane_mem_req[i]),
      .mem_write     (lane_mem_write),
      .mem_sel_state (lane_mem_sel_state),
      .mem_addr      (lane_mem_addr),
      .mem_wdata     (lane_mem_wdata),
      .mem_part      (lane_mem_part),
      .mem_ack       (lane_mem_ack[i]),
      .mem_rdata     (lane_mem_rdata[i]),
      .result        (lane_result[i]),
      .hop           (lane_hop[i]),
      .limit_hit     (lane_limit_hit[i]),
      .busy          (lane_busy[i])
    );
  end

  // --------------------------------------------------------------------------
  // Sorter and commit
  // --------------------------------------------------------------------------
  logic                              close;
  logic [SEQ_W-1:0]                  close_seq;
  logic                              close_abort;
  ranked_t [BEAM-1:0]                best;
  logic                              sorter_busy;
  logic                              commit_busy;

  bsd_sorter #(
    .NUM_LANES (NUM_LANES)
  ) u_sorter (
    .clk         (clk),
    .rst         (rst_core),
    .lane_result (lane_result),
    .close       (close),
    .close_seq   (close_seq),
    .close_abort (close_abort),
    .best        (best),
    .busy        (sorter_busy)
  );

  bsd_commit u_commit (
    .clk                  (clk),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .close                (close),
    .close_seq            (close_seq),
    .close_abort          (close_abort),
    .best                 (best),
    .step_table           (step_table),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_type             (res_type),
    .res_last             (res_last),
    .res_data             (res_data),
    .step_retire          (step_retire),
    .pending_clear        (pending_clear),
    .pending_clear_stream (pending_clear_stream),
    .mem_req              (commit_mem_req),
    .mem_write            (commit_mem_write),
    .mem_sel              (commit_mem_sel),
    .mem_addr             (commit_mem_addr),
    .mem_wdata            (commit_mem_wdata),
    .mem_ack              (commit_mem_ack),
    .mem_rdata            (commit_mem_rdata),
    .step_committed       (step_committed),
    .busy                 (commit_busy)
  );

  // --------------------------------------------------------------------------
  // Status and test
  // --------------------------------------------------------------------------
  assign idle     = ~(ingress_busy | (|lane_busy) | sorter_busy | commit_busy);
  assign scan_out = '0;

endmodule
