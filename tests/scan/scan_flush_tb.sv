// ----------------------------------------------------------------------------
// scan_flush_tb.sv : shifts a pattern through every scan chain
// ----------------------------------------------------------------------------

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS     = 16;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_NS   = 5.0;     // shift clock, 100 MHz
  localparam real HCLK_NS   = 2.5;     // hclk phase against clk

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire               cand_ready;
  wire               res_valid;
  wire  [1:0]        res_type;
  wire               res_last;
  wire  [255:0]      res_data;
  wire  [31:0]       ahb_hrdata;
  wire               ahb_hreadyout;
  wire               ahb_hresp;
  wire               ahb_irq;

  bsd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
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
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  always #(HALF_NS) clk = ~clk;

  initial begin
    #(HCLK_NS);
    forever #(HALF_NS) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  // Line n of each file, from 0, belongs to shift clock n + 1: scan_in
  // before it and scan_out after it, x while the chain is not yet full.
  logic [CHAINS-1:0] stimulus [0:MAX_CYCLES];
  logic [CHAINS-1:0] expected [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] hclk_chains;
  int                cycles;
  bit                loaded = 1'b0;

  int                first_error [CHAINS];
  logic              first_value [CHAINS];
  int                errors      [CHAINS];
  int                checked     [CHAINS];
  bit   [1:0]        done = 2'b00;

  initial begin
    string stimulus_file;
    string expected_file;
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("expected=%s", expected_file) ||
        !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("hclk_chains=%h", hclk_chains)) begin
      $display("scan_flush: FAIL, plusargs stimulus, expected, cycles and hclk_chains are required");
      $fatal(1);
    end
    if (cycles < 1 || cycles >= MAX_CYCLES) begin
      $display("scan_flush: FAIL, %0d shift cycles out of range", cycles);
      $fatal(1);
    end
    for (int cycle = 0; cycle <= MAX_CYCLES; cycle++) begin
      stimulus[cycle] = 'z;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles);
    $readmemb(expected_file, expected, 0, cycles - 1);
    if ($isunknown(stimulus[cycles])) begin
      $display("scan_flush: FAIL, stimulus file %s is short or unreadable", stimulus_file);
      $fatal(1);
    end
    if ($isunknown(expected[cycles - 1])) begin
      $display("scan_flush: FAIL, expected file %s is short or unreadable", expected_file);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_error[chain] = -1;
      errors[chain]      = 0;
      checked[chain]     = 0;
    end
    loaded = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Shift, one process for each clock
  // --------------------------------------------------------------------------
  // Inputs change and outputs are sampled at the falling edge, half a period
  // away from the shift edge.
  for (genvar domain = 0; domain < 2; domain++) begin : g_domain
    wire shift_clock = domain ? hclk : clk;

    initial begin
      logic [CHAINS-1:0] mask;
      wait (loaded);
      mask = domain ? hclk_chains : ~hclk_chains;
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mask[chain]) scan_in[chain] = stimulus[0][chain];
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge shift_clock);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (mask[chain] && expected[cycle][chain] !== 1'bx) begin
            checked[chain]++;
            if (scan_out[chain] !== expected[cycle][chain]) begin
              if (errors[chain] == 0) begin
                first_error[chain] = cycle + 1;
                first_value[chain] = scan_out[chain];
              end
              errors[chain]++;
            end
          end
          if (mask[chain]) scan_in[chain] = stimulus[cycle + 1][chain];
        end
      end
      done[domain] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    int    wrong;
    string clock;
    wait (loaded);
    fork
      wait (done == 2'b11);
      #((cycles + 4) * 2 * HALF_NS);
    join_any
    if (done != 2'b11) begin
      $display("scan_flush: FAIL, shift processes did not finish");
      $fatal(1);
    end
    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0) begin
        $display("scan_flush: FAIL chain %0d, no cycle checked", chain);
        wrong++;
      end
      else if (errors[chain] != 0) begin
        clock = hclk_chains[chain] ? "hclk" : "clk";
        $display("scan_flush: FAIL chain %0d (%s), first wrong at shift clock %0d: scan_out = %b, expected %b; %0d of %0d cycles wrong",
                 chain, clock, first_error[chain], first_value[chain],
                 expected[first_error[chain] - 1][chain], errors[chain], checked[chain]);
        wrong++;
      end
    end
    if (wrong != 0) begin
      $display("scan_flush: FAIL, %0d of %0d chains wrong", wrong, CHAINS);
      $fatal(1);
    end
    $display("scan_flush: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
