// ----------------------------------------------------------------------------
// bsd_sram_128x64.sv : wrapper of the 128x64 SRAM macro
// ----------------------------------------------------------------------------

module bsd_sram_128x64 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [6:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata
);

  // Enable blocked in scan shift
  logic ce_in;

  assign ce_in = ce & ~scan_en;

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
