// ----------------------------------------------------------------------------
// fakeram7_128x64.v : behavioural model of the 128x64 SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 64;
  parameter WORD_DEPTH = 128;
  parameter ADDR_WIDTH = 7;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // An unknown address or write enable may hit any word, so every word is lost.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^{addr_in, we_in} !== 1'b0) && (^{addr_in, we_in} !== 1'b1)) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1) begin
          mem[word] <= {BITS{1'bx}};
        end
        rd_out <= {BITS{1'bx}};
      end
      else begin
        rd_out <= mem[addr_in];
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
      end
    end
    else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
