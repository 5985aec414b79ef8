// ----------------------------------------------------------------------------
// bsd_cfg.sv : registers, memory windows and status in the core clock
// ----------------------------------------------------------------------------

module bsd_cfg
  import bsd_pkg::*;
#(
  parameter int NUM_LANES = 8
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
  input  logic [NUM_LANES-1:0] lane_mem_ack,
  input  logic [NUM_LANES-1:0][127:0] lane_mem_rdata,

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
endmodule
