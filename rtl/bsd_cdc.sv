// ----------------------------------------------------------------------------
// bsd_cdc.sv : toggle request and acknowledge between hclk and clk
// ----------------------------------------------------------------------------

module bsd_cdc (
  // hclk side
  input  logic        hclk,
  input  logic        hclk_rst,       // !hresetn or core reset seen in hclk
  input  logic        start,          // pulse, only while not waiting
  input  logic        start_write,
  input  logic [19:0] start_addr,
  input  logic [31:0] start_wdata,
  input  logic        start_bad,
  output logic        done,           // pulse, reply valid with it
  output logic [31:0] done_rdata,
  output logic        done_error,

  // clk side
  input  logic        clk,
  input  logic        clk_rst,        // core reset or hresetn seen in clk
  input  logic        core_rst,       // core reset alone
  output logic        req,            // pulse
  output logic        req_write,
  output logic [19:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_bad,
  input  logic        ack,            // pulse
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // --------------------------------------------------------------------------
  // hclk side
  // --------------------------------------------------------------------------
  logic        request_toggle;
  logic        waiting;
  logic        hold_write;
  logic [19:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_bad;
  logic        acknowledge_toggle;
  logic        acknowledge_sync;
  logic        acknowledge_late;

  // request toggle and held fields
  always_ff @(posedge hclk) begin
    if (hclk_rst) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
      waiting        <= 1'b1;
    end else if (done) begin
      waiting        <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      hold_write <= start_write;
      hold_addr  <= start_addr;
      hold_wdata <= start_wdata;
      hold_bad   <= start_bad;
    end
  end

  // acknowledge synchroniser
  bsd_sync2 #(
    .WIDTH (1)
  ) u_sync_acknowledge (
    .clk (hclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  // The acknowledge takes three flops against two for the core reset, so a
  // toggle cleared by that reset is never seen as a reply.
  always_ff @(posedge hclk) begin
    acknowledge_late <= acknowledge_sync;
  end

  assign done = waiting & ~hclk_rst & (acknowledge_late == request_toggle);

  // --------------------------------------------------------------------------
  // clk side
  // --------------------------------------------------------------------------
  logic        request_sync;
  logic        request_late;
  logic        request_seen;
  logic        request_new;
  logic        answer_owed;
  logic        config_busy;
  logic [31:0] reply_rdata;
  logic        reply_error;

  // request synchroniser
  bsd_sync2 #(
    .WIDTH (1)
  ) u_sync_request (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // The request takes three flops against two for hresetn, so a toggle
  // cleared by that reset is never taken as a new request.
  always_ff @(posedge clk) begin
    request_late <= request_sync;
  end

  assign request_new = (request_late != request_seen) & ~config_busy;

  // request pulse and captured fields
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      request_seen <= 1'b0;
      req          <= 1'b0;
    end else begin
      req          <= request_new;
      if (request_new) begin
        request_seen <= request_late;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      req_write <= hold_write;
      req_addr  <= hold_addr;
      req_wdata <= hold_wdata;
      req_bad   <= hold_bad;
    end
  end

  // The configuration block finishes its access after an hresetn, so its
  // busy flag is cleared by the core reset alone.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      config_busy <= 1'b0;
    end else if (request_new & ~clk_rst) begin
      config_busy <= 1'b1;
    end else if (ack) begin
      config_busy <= 1'b0;
    end
  end

  // reply and acknowledge toggle
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      answer_owed        <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (request_new) begin
      answer_owed        <= 1'b1;
    end else if (ack & answer_owed) begin
      answer_owed        <= 1'b0;
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (ack & answer_owed) begin
      reply_rdata <= ack_rdata;
      reply_error <= ack_error;
    end
  end

  assign done_rdata = reply_rdata;
  assign done_error = reply_error;

endmodule
