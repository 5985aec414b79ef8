// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv : control outputs known after reset, four-state
// ----------------------------------------------------------------------------

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_NS   = 0.4545;
  localparam real HCLK_HALF_NS  = 1.25;
  localparam real HCLK_PHASE_NS = 0.373;
  localparam real INPUT_NS      = 0.1;     // input change after an edge
  localparam int  SETTLE        = 4;       // hclk cycles from release to the first check
  localparam int  WINDOW        = 100;     // hclk cycles checked
  localparam int  CONTROLS      = 7;

  // --------------------------------------------------------------------------
  // Design, every input idle
  // --------------------------------------------------------------------------
  logic         clk     = 1'b0;
  logic         hclk    = 1'b0;
  logic         rst_n   = 1'b1;
  logic         hresetn = 1'b1;

  wire          cand_ready;
  wire          res_valid;
  wire  [1:0]   res_type;
  wire          res_last;
  wire  [255:0] res_data;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          ahb_irq;
  wire  [15:0]  scan_out;

  bsd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cand_valid    (1'b0),
    .cand_ready    (cand_ready),
    .cand_sop      (1'b0),
    .cand_data     (256'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_type      (res_type),
    .res_last      (res_last),
    .res_data      (res_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (20'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  wire  [CONTROLS-1:0] unknown = {
    $isunknown(cand_ready),
    $isunknown(res_valid),
    $isunknown(res_type),
    $isunknown(res_last),
    $isunknown(ahb_hreadyout),
    $isunknown(ahb_hresp),
    $isunknown(ahb_irq)
  };
  string names [CONTROLS] = '{"cand_ready", "res_valid", "res_type", "res_last",
                              "ahb_hreadyout", "ahb_hresp", "ahb_irq"};

  real   first_unknown [CONTROLS];
  int    unknown_samples [CONTROLS];
  int    samples = 0;
  bit    checking = 1'b0;
  real   release_ns;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index]   = -1.0;
      unknown_samples[index] = 0;
    end
  end

  // Every falling edge of either clock is a sample point.
  always @(negedge clk or negedge hclk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[CONTROLS-1-index]) begin
          if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
          unknown_samples[index]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset and verdict
  // --------------------------------------------------------------------------
  // Both resets go low at time 0, before the first edge of either clock, and
  // rise together just after an hclk edge once the reset time has passed.
  // A reset time of 0 leaves them high throughout.
  initial begin
    real reset_ns;
    int  wrong;
    bit  in_reset_wrong;
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      $display("reset_xcheck: FAIL, plusarg reset_ns is required");
      $fatal(1);
    end
    in_reset_wrong = 1'b0;
    if (reset_ns > 0.0) begin
      rst_n   = 1'b0;
      hresetn = 1'b0;
      #(reset_ns);
      @(posedge hclk);

      // Quiet link ports while the core is in reset
      @(negedge clk);
      if (cand_ready !== 1'b0 || res_valid !== 1'b0) begin
        $display("reset_xcheck: FAIL, in reset at %0.3f ns: cand_ready = %b, res_valid = %b, both must be 0",
                 $realtime, cand_ready, res_valid);
        in_reset_wrong = 1'b1;
      end
      @(posedge hclk);
      #(INPUT_NS);
      rst_n   = 1'b1;
      hresetn = 1'b1;
    end
    else begin
      @(posedge hclk);
    end
    release_ns = $realtime;
    if (reset_ns > 0.0) begin
      $display("reset_xcheck: rst_n and hresetn low from 0 to %0.3f ns", release_ns);
    end
    else begin
      $display("reset_xcheck: rst_n and hresetn never asserted");
    end

    repeat (SETTLE) @(posedge hclk);
    checking = 1'b1;
    repeat (WINDOW) @(posedge hclk);
    checking = 1'b0;

    wrong = in_reset_wrong;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("reset_xcheck: FAIL %s unknown at %0.3f ns, %0.3f ns after release, in %0d of %0d samples",
                 names[index], first_unknown[index], first_unknown[index] - release_ns,
                 unknown_samples[index], samples);
        wrong++;
      end
    end
    $display("reset_xcheck: at %0.3f ns cand_ready %b res_valid %b res_type %b res_last %b hreadyout %b hresp %b irq %b",
             $realtime, cand_ready, res_valid, res_type, res_last, ahb_hreadyout, ahb_hresp, ahb_irq);
    $display("reset_xcheck: data outputs, not checked: res_data %0d of 256 bits unknown, ahb_hrdata %0d of 32",
             unknown_bits256(res_data), unknown_bits256({224'd0, ahb_hrdata}));
    if (wrong != 0) begin
      $display("reset_xcheck: FAIL, %0d checks wrong", wrong);
      $fatal(1);
    end
    $display("reset_xcheck: PASS, %0d control outputs known in %0d samples from %0.3f to %0.3f ns",
             CONTROLS, samples, release_ns + SETTLE * 2 * HCLK_HALF_NS, $realtime);
    $finish;
  end

  function automatic int unknown_bits256(input logic [255:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

endmodule
