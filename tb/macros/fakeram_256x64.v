// ----------------------------------------------------------------------------
// fakeram_256x64.v : behavioural model of the 256x64 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // Power-up contents under the plusarg +sram_fill. An instance whose path
  // holds g_lane followed by a number N is an SRAM of lane N, and starts with
  // part P (bits 32P+31:32P) of word W at {16'(1 << N), 8'(W), 4'(P), 4'h5}.
  // Each lane then holds words of its own, which the AHB lane windows show.
  // Other instances, and every instance without the plusarg, start as the
  // simulator sets them.
  string  path;
  integer lane;
  integer at;
  integer part;
  integer fill_word;

  initial begin : power_up
    path = $sformatf("%m");
    lane = -1;
    at   = 0;
    while (at + 6 <= path.len() && path.substr(at, at + 5) != "g_lane") at = at + 1;
    at = at + 6;
    while (at < path.len() && (path[at] < "0" || path[at] > "9")) at = at + 1;
    if (at < path.len()) lane = path.substr(at, path.len() - 1).atoi();
    if ($test$plusargs("sram_fill") && lane >= 0) begin
      for (fill_word = 0; fill_word < WORD_DEPTH; fill_word = fill_word + 1) begin
        for (part = 0; part < BITS / 32; part = part + 1) begin
          mem[fill_word][32 * part +: 32] = {16'(1 << lane), 8'(fill_word), 4'(part), 4'h5};
        end
      end
    end
  end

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
