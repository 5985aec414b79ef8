// ----------------------------------------------------------------------------
// bsd_ahb.sv : AHB-Lite slave in hclk
// ----------------------------------------------------------------------------

module bsd_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk_reset,      // rst_n synchronised into hclk
  input  logic        error_any,      // sticky errors synchronised into hclk

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [19:0] ahb_haddr,
  // IDLE and BUSY get the same answer, so htrans[0] is not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // crossing, hclk side
  output logic        start,          // pulse, first data-phase cycle
  output logic        start_write,
  output logic [19:0] start_addr,
  output logic [31:0] start_wdata,
  output logic        start_bad,
  input  logic        done,           // pulse, reply valid with it
  input  logic [31:0] done_rdata,
  input  logic        done_error
);

  // --------------------------------------------------------------------------
  // Data-phase states
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PHASE_IDLE   = 3'd0,   // OKAY, ready
    PHASE_FIRST  = 3'd1,   // first data-phase cycle, handshake starts
    PHASE_WAIT   = 3'd2,   // request in the crossing
    PHASE_ERROR1 = 3'd3,   // ERROR, not ready
    PHASE_ERROR2 = 3'd4    // ERROR, ready
  } phase_t;

  phase_t      phase;
  logic        address_taken;
  logic        address_write;
  logic [19:0] address;
  logic        address_bad;

  // address phase
  assign address_taken = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      address_write <= 1'b0;
      address       <= '0;
      address_bad   <= 1'b0;
    end else if (address_taken) begin
      address_write <= ahb_hwrite;
      address       <= ahb_haddr;
      address_bad   <= (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);
    end
  end

  // handshake start
  assign start       = (phase == PHASE_FIRST) & ~clk_reset;
  assign start_write = address_write;
  assign start_addr  = address;
  assign start_wdata = ahb_hwdata;
  assign start_bad   = address_bad;

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase         <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      case (phase)
        PHASE_FIRST: begin
          if (clk_reset) begin
            phase         <= PHASE_ERROR1;
            ahb_hresp     <= 1'b1;
          end else begin
            phase         <= PHASE_WAIT;
          end
        end

        PHASE_WAIT: begin
          if (clk_reset | (done & done_error)) begin
            phase         <= PHASE_ERROR1;
            ahb_hresp     <= 1'b1;
          end else if (done) begin
            phase         <= PHASE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= done_rdata;
          end
        end

        PHASE_ERROR1: begin
          phase         <= PHASE_ERROR2;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          ahb_hresp     <= 1'b0;
          if (address_taken) begin
            phase         <= PHASE_FIRST;
            ahb_hreadyout <= 1'b0;
          end else begin
            phase         <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // interrupt
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= error_any;
    end
  end

endmodule
