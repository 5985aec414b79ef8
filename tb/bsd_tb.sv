// ----------------------------------------------------------------------------
// bsd_tb.sv : self-checking top-level testbench of bsd
// ----------------------------------------------------------------------------

module bsd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes and bounds
  // --------------------------------------------------------------------------
  localparam int LINK_LINES     = 1 << 17;
  localparam int BUS_LINES      = 1 << 15;
  localparam int RESULT_LINES   = 1 << 16;
  localparam int QUEUES         = 9;        // BEAM and TOKEN, then TRACE of streams 0 to 7
  localparam int EVENTS         = 1 << 16;  // script events
  localparam int WATCHDOG       = 20000;    // clk cycles without a result or script progress
  localparam int CYCLE_BOUND    = 1000000;  // clk cycles in one run
  localparam int POWER_ON_CORE  = 40;       // clk cycles of rst_n low at start, unless +por_core
  localparam int POWER_ON_BUS   = 12;       // hclk cycles of hresetn low at start, unless +por_bus
  localparam int SETTLE         = 16;       // hclk cycles from both releases to the scripts
  localparam int PORT_RESET     = 3;        // clk cycles from rst_n low to quiet link ports
  localparam int PORT_RELEASE   = 2;        // clk edges after rst_n rises with the link ports still quiet
  localparam int EDGE_CLEAR_PS  = 3;        // least distance of a reset edge from a clock edge
  localparam int DRAIN_CYCLES   = 64;       // clk cycles that catch stray beats at the end
  localparam int SCAN_QUIET     = 4;        // clk cycles after scan_en falls before the ports are judged
  localparam int LATENCY_BOUND  = 14;       // clk cycles from a measured step's eighth candidate beat to its BEAM beat
  localparam real HCLK_HALF_NS  = 1.25;
  localparam real HCLK_PHASE_NS = 0.373;

  // Script commands
  localparam logic [3:0] LINK_END      = 4'h0;
  localparam logic [3:0] LINK_BEAT     = 4'h1;
  localparam logic [3:0] LINK_WAIT     = 4'h2;
  localparam logic [3:0] LINK_RAISE    = 4'h3;
  localparam logic [3:0] LINK_AWAIT    = 4'h4;
  localparam logic [3:0] LINK_RESET    = 4'h5;
  localparam logic [3:0] LINK_HRESET   = 4'h6;
  localparam logic [3:0] LINK_DRAIN    = 4'h7;
  localparam logic [3:0] LINK_SCAN_ON  = 4'h8;
  localparam logic [3:0] LINK_SCAN_OFF = 4'h9;

  localparam logic [3:0] BUS_END      = 4'h0;
  localparam logic [3:0] BUS_WRITE    = 4'h1;
  localparam logic [3:0] BUS_READ     = 4'h2;
  localparam logic [3:0] BUS_WRITE_E  = 4'h3;
  localparam logic [3:0] BUS_READ_E   = 4'h4;
  localparam logic [3:0] BUS_IDLE     = 4'h5;
  localparam logic [3:0] BUS_POLL     = 4'h6;
  localparam logic [3:0] BUS_RAISE    = 4'h7;
  localparam logic [3:0] BUS_AWAIT    = 4'h8;
  localparam logic [3:0] BUS_IRQ      = 4'h9;
  localparam logic [3:0] BUS_READ_X   = 4'hA;
  localparam logic [3:0] BUS_READ_K   = 4'hB;
  localparam logic [3:0] BUS_CHANGED  = 4'hC;
  localparam logic [3:0] BUS_SCAN_END = 4'hD;
  localparam logic [3:0] BUS_FIRST    = 4'hE;

  // Response rule of a transfer against rst_n
  localparam logic [1:0] RULE_SCRIPT  = 2'd0;   // the script's response
  localparam logic [1:0] RULE_ERROR   = 2'd1;   // ERROR, whatever the script says
  localparam logic [1:0] RULE_FREE    = 2'd2;   // OKAY as the script says, or ERROR

  localparam logic [1:0] TYPE_BEAM    = 2'd0;
  localparam logic [1:0] TYPE_TOKEN   = 2'd1;
  localparam logic [1:0] TYPE_TRACE   = 2'd2;

  localparam logic [1:0] HTRANS_IDLE   = 2'd0;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  // Clocks and resets carry initialisers, so that a random start makes no
  // clock edge at time 0.
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         hclk          = 1'b0;
  logic         hresetn       = 1'b0;
  logic         cand_valid;
  logic         cand_ready;
  logic         cand_sop;
  logic [255:0] cand_data;
  logic         res_valid;
  logic         res_ready;
  logic [1:0]   res_type;
  logic         res_last;
  logic [255:0] res_data;
  logic         ahb_hsel;
  logic [19:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  bsd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_sop      (cand_sop),
    .cand_data     (cand_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_type      (res_type),
    .res_last      (res_last),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The bench is the only slave on the fabric.
  assign ahb_hready = ahb_hreadyout;

  // --------------------------------------------------------------------------
  // Run settings and shared state
  // --------------------------------------------------------------------------
  string        test_name;
  real          period_ns;
  bit           gaps;
  bit           ready_random;
  bit           random_start;
  int unsigned  seed;
  int unsigned  power_on_core;
  int unsigned  power_on_bus;
  int unsigned  reset_cut;
  logic [31:0]  random_state;

  logic [263:0] link_script   [LINK_LINES];
  logic [55:0]  bus_script    [BUS_LINES];
  logic [259:0] result_script [RESULT_LINES];

  // Flags carry initialisers so that a random start leaves them clear.
  bit           started       = 1'b0;
  bit           judging       = 1'b0;
  bit           link_done     = 1'b0;
  bit           bus_done      = 1'b0;
  bit           finished      = 1'b0;
  bit           scan_active   = 1'b0;

  bit           link_event    [EVENTS];
  bit           bus_event     [EVENTS];
  int unsigned  progress;
  int unsigned  clk_cycle     = 0;
  int unsigned  hclk_cycle    = 0;

  // Expected results
  int           result_count;
  int           section_of    [RESULT_LINES];
  int           section_open  [RESULT_LINES + 1];
  int           required_left;
  int           next_section;
  int           optional_upto;
  // Queues as line lists with head and tail, because Verilator 5.046 mixes
  // up the members of an unpacked array of queues.
  int unsigned  queue_line    [QUEUES][RESULT_LINES];
  int           queue_head    [QUEUES];
  int           queue_tail    [QUEUES];
  int unsigned  checked       [QUEUES];

  // Bus reset handshake between the link script and the AHB master
  int unsigned  bus_reset_request;
  bit           bus_reset_busy;
  int unsigned  bus_reset_left;

  // Link driver
  int           link_line;
  int unsigned  link_beats;

  // STATUS.idle against results owed (run names, or +idle_check): a STATUS
  // read that returns idle = 1 must find a TOKEN beat out for every
  // hypothesis beat taken before its address phase (specification, section
  // 8.2). The core samples idle before its acknowledge toggle, which passes
  // three hclk flops before the response, so TOKEN beats are counted up to
  // IDLE_SAMPLE_HCLK hclk cycles before the response. Valid for runs in
  // which no step is dropped and no reset discards a result.
  localparam int IDLE_SAMPLE_HCLK = 3;
  bit           idle_check;
  int unsigned  hyp_beats_taken;
  int unsigned  token_beats_out;
  realtime      token_time    [RESULT_LINES];
  int unsigned  tokens_before;
  int unsigned  data_hyp_beats;
  int unsigned  idle_reads;

  // AHB master
  int           bus_line;
  bit           address_busy;
  int           address_line;
  bit           address_write;
  logic [19:0]  address_addr;
  logic [31:0]  address_wdata;
  bit           data_busy;
  int           data_line;
  bit           data_error_first;
  logic [1:0]   data_rule;
  int unsigned  data_core_falls;
  bit           poll_pending;
  int unsigned  idle_left;
  bit           irq_waiting;
  int unsigned  irq_cycles;
  logic         sampled_hreadyout;
  logic         sampled_hresp;
  logic [31:0]  sampled_hrdata;
  logic         sampled_irq;
  int unsigned  transfers;
  int unsigned  transfer_errors;
  int unsigned  transfers_free;
  int unsigned  transfers_cut;
  int unsigned  transfers_refused;
  int unsigned  first_transfers;
  bit           first_waiting;
  bit           bus_released;

  // Resets against the crossing: handshakes started since the last reset,
  // and for each reset the cycles of a data phase in which it fell, by the
  // direction of that transfer's toggles (0 falling, 1 rising)
  int unsigned  handshakes        = 0;
  bit           handshakes_known  = 1'b1;
  int unsigned  data_handshake;
  realtime      data_edge_time;
  int unsigned  data_edge_cycle;
  realtime      address_time;
  logic [63:0]  core_fall_cycles  [2];
  logic [63:0]  bus_fall_cycles   [2];
  int unsigned  phase_min_cycles  = 1000;
  int unsigned  phase_max_cycles  = 0;

  // rst_n against hclk: the level at the last rising edge, and the rising
  // edges since it rose (1 for the first edge after the rise)
  bit           core_low_at_edge = 1'b1;
  int unsigned  hclk_since_rise  = 0;
  int unsigned  falls_at_edge    = 0;
  realtime      hclk_edge_time   = 0.0;

  // Reset pulses of the scripts
  int unsigned  core_falls       = 0;
  int unsigned  bus_falls        = 0;
  realtime      core_rise_at     = 0.0;
  realtime      core_rise_time   = 0.0;
  realtime      clk_edge_time    = 0.0;
  realtime      clk_step         = 0.0;

  // Scan window
  int unsigned  scan_end_event;
  int unsigned  scan_transfers;
  int unsigned  scan_worst_falls;

  // Reads that may differ (commands B and C): after a scan window, and
  // lane power-up words under +sram_fill
  int unsigned  changed_words;
  int           changed_line;
  logic [31:0]  changed_data;

  // Result monitor
  int unsigned  core_low_edges  = 0;
  int unsigned  core_high_edges = 0;
  int unsigned  core_last_low   = 0;
  bit           previous_rst_n;
  bit           result_held;
  logic [1:0]   held_type;
  bit           held_last;
  logic [255:0] held_data;
  bit           in_packet;
  int unsigned  beat_in_step;
  int unsigned  first_candidate_edge;
  bit           step_marked;
  int unsigned  step_edge      [$];
  bit           step_is_marked [$];
  int unsigned  step_issue     [$];
  int unsigned  beams_seen;
  int unsigned  marked_steps;
  int unsigned  issue_max;
  int unsigned  latency_max;
  int unsigned  quiet_cycles;
  int unsigned  progress_seen;

  // --------------------------------------------------------------------------
  // Random numbers (xorshift32, seeded by +seed)
  // --------------------------------------------------------------------------
  // The bench keeps its own generator instead of $urandom, so that a run
  // repeats exactly under its seed when the simulator reseeds $urandom.
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) begin
      beat[32*i +: 32] = random_word();
    end
    return beat;
  endfunction

  // --------------------------------------------------------------------------
  // Ending the run
  // --------------------------------------------------------------------------
  // Set bits as ranges, such as "0-21 23"
  function automatic string cycle_list(input logic [63:0] cycles);
    string text;
    int    first;

    text  = "";
    first = -1;
    for (int i = 0; i <= 64; i++) begin
      if (i < 64 && cycles[i]) begin
        if (first < 0) begin
          first = i;
        end
      end else if (first >= 0) begin
        if (text.len() != 0) begin
          text = {text, " "};
        end
        if (first == i - 1) begin
          text = {text, $sformatf("%0d", first)};
        end else begin
          text = {text, $sformatf("%0d-%0d", first, i - 1)};
        end
        first = -1;
      end
    end
    return text.len() == 0 ? "none" : text;
  endfunction

  task automatic summary();
    $display("SUMMARY test %s: beats checked %0d BEAM/TOKEN, TRACE %0d %0d %0d %0d %0d %0d %0d %0d; link beats %0d; AHB transfers %0d (ERROR %0d, ERROR by the core reset %0d, either response at a core reset %0d, cut by hresetn %0d, first after a reset %0d); resets rst_n %0d, hresetn %0d; %0d clk cycles",
             test_name, checked[0], checked[1], checked[2], checked[3], checked[4],
             checked[5], checked[6], checked[7], checked[8], link_beats,
             transfers, transfer_errors, transfers_refused, transfers_free, transfers_cut, first_transfers,
             core_falls, bus_falls, clk_cycle);
    if (core_falls != 0 || bus_falls != 0) begin
      $display("CROSSING data phases of %0d to %0d clk cycles; rst_n fell in clk cycles %s (rising toggles) and %s (falling toggles) of a data phase; hresetn fell in hclk cycles %s (rising) and %s (falling)",
               phase_min_cycles, phase_max_cycles,
               cycle_list(core_fall_cycles[1]), cycle_list(core_fall_cycles[0]),
               cycle_list(bus_fall_cycles[1]), cycle_list(bus_fall_cycles[0]));
    end
  endtask

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR at %0t ps: %s", $realtime, message);
      summary();
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string beat_text(input logic [3:0] tag, input logic [255:0] data);
    return $sformatf("%1h %064h", tag, data);
  endfunction

  // --------------------------------------------------------------------------
  // Expected results
  // --------------------------------------------------------------------------
  function automatic int queue_of(input logic [1:0] kind, input logic [255:0] data);
    if (kind == TYPE_TRACE) begin
      return 1 + int'(data[31:29]);
    end
    return 0;
  endfunction

  task automatic load_results();
    int section;
    int queue;

    section       = 0;
    result_count  = 0;
    required_left = 0;
    while (result_count < RESULT_LINES && result_script[result_count] !== {260{1'b1}}) begin
      result_count++;
    end

    // The end line (command 0, data 0) reads as an empty BEAM beat, so the
    // last line of the file is taken as the end line.
    if (result_count == 0 || result_script[result_count - 1] !== 260'd0) begin
      fail("result file is missing or does not end with its end line");
    end
    result_count--;

    for (int i = 0; i < result_count; i++) begin
      section_of[i] = section;
      if (result_script[i][259]) begin
        section++;
      end else begin
        queue = queue_of(result_script[i][257:256], result_script[i][255:0]);
        queue_line[queue][queue_tail[queue]] = i;
        queue_tail[queue]++;
        section_open[section]++;
        required_left++;
      end
    end
  endtask

  // Beats up to the next section mark become optional at a reset command.
  task automatic discard_section();
    required_left              -= section_open[next_section];
    section_open[next_section]  = 0;
    optional_upto               = next_section;
  endtask

  task automatic check_beat(input logic [1:0] kind, input bit last, input logic [255:0] data);
    int          queue;
    int unsigned line;
    bit          matched;
    logic [3:0]  tag;

    queue   = queue_of(kind, data);
    tag     = {1'b0, last, kind};
    matched = 1'b0;

    // A discarded beat can still arrive, because hresetn leaves the core
    // running. It is taken when it arrives, and skipped when a later beat does.
    while (!matched && queue_head[queue] != queue_tail[queue]) begin
      line = queue_line[queue][queue_head[queue]];
      if (result_script[line][258:0] == {last, kind, data}) begin
        queue_head[queue]++;
        matched = 1'b1;
        if (section_of[line] > optional_upto) begin
          section_open[section_of[line]]--;
          required_left--;
        end
      end else if (section_of[line] <= optional_upto) begin
        queue_head[queue]++;
      end else begin
        break;
      end
    end

    if (!matched) begin
      if (queue_head[queue] == queue_tail[queue]) begin
        fail($sformatf("result beat in queue %0d: expected none, received %s",
                       queue, beat_text(tag, data)));
      end else begin
        line = queue_line[queue][queue_head[queue]];
        fail($sformatf("result beat in queue %0d (line %0d): expected %s, received %s",
                       queue, line + 1, beat_text(result_script[line][259:256], result_script[line][255:0]),
                       beat_text(tag, data)));
      end
    end
    checked[queue]++;
    progress++;
    if (kind == TYPE_TOKEN && token_beats_out < RESULT_LINES) begin
      token_time[token_beats_out] = $realtime;
      token_beats_out++;
    end

    // Packet framing
    if (in_packet) begin
      if (kind != TYPE_TOKEN || !last) begin
        fail($sformatf("BEAM beat not followed by TOKEN with res_last 1: received %s", beat_text(tag, data)));
      end
      in_packet = 1'b0;
    end else if (kind == TYPE_BEAM && !last) begin
      in_packet = 1'b1;
    end else if (!(kind == TYPE_TRACE && last)) begin
      fail($sformatf("beat outside a packet's framing: received %s", beat_text(tag, data)));
    end
  endtask

  function automatic string missing_text();
    for (int q = 0; q < QUEUES; q++) begin
      for (int i = queue_head[q]; i < queue_tail[q]; i++) begin
        if (section_of[queue_line[q][i]] > optional_upto) begin
          return $sformatf("queue %0d (line %0d): expected %s, received none", q, queue_line[q][i] + 1,
                           beat_text(result_script[queue_line[q][i]][259:256],
                                     result_script[queue_line[q][i]][255:0]));
        end
      end
    end
    return "no beat outstanding";
  endfunction

  // --------------------------------------------------------------------------
  // Set-up, clocks and power-on reset
  // --------------------------------------------------------------------------
  initial begin : setup
    string link_file;
    string bus_file;
    string result_file;

    // Ports
    cand_valid    = 1'b0;
    cand_sop      = 1'b0;
    cand_data     = '0;
    res_ready     = 1'b0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = HTRANS_IDLE;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hburst    = 3'd0;
    ahb_hprot     = 4'b0011;
    ahb_hwdata    = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    // Bench state
    progress           = 0;
    next_section       = 0;
    optional_upto      = -1;
    bus_reset_request  = 0;
    bus_reset_busy     = 1'b0;
    bus_reset_left     = 0;
    sampled_hreadyout  = 1'b1;
    sampled_hresp      = 1'b0;
    sampled_hrdata     = '0;
    sampled_irq        = 1'b0;
    link_line          = 0;
    link_beats         = 0;
    hyp_beats_taken    = 0;
    token_beats_out    = 0;
    data_hyp_beats     = 0;
    idle_reads         = 0;
    bus_line           = 0;
    address_busy       = 1'b0;
    address_line       = 0;
    address_write      = 1'b0;
    address_addr       = '0;
    address_wdata      = '0;
    data_busy          = 1'b0;
    data_line          = 0;
    data_error_first   = 1'b0;
    data_rule          = RULE_SCRIPT;
    data_core_falls    = 0;
    poll_pending       = 1'b0;
    idle_left          = 0;
    irq_waiting        = 1'b0;
    irq_cycles         = 0;
    transfers          = 0;
    transfer_errors    = 0;
    transfers_free     = 0;
    transfers_cut      = 0;
    transfers_refused  = 0;
    first_transfers    = 0;
    first_waiting      = 1'b0;
    bus_released       = 1'b0;
    data_handshake     = 0;
    data_edge_time     = 0.0;
    data_edge_cycle    = 0;
    address_time       = 0.0;
    for (int i = 0; i < 2; i++) begin
      core_fall_cycles[i] = '0;
      bus_fall_cycles[i]  = '0;
    end
    scan_end_event     = 0;
    scan_transfers     = 0;
    changed_words      = 0;
    changed_line       = 0;
    changed_data       = '0;
    scan_worst_falls   = 0;
    previous_rst_n     = 1'b0;
    result_held        = 1'b0;
    held_type          = '0;
    held_last          = 1'b0;
    held_data          = '0;
    in_packet          = 1'b0;
    beat_in_step       = 0;
    first_candidate_edge = 0;
    step_marked        = 1'b0;
    beams_seen         = 0;
    marked_steps       = 0;
    issue_max          = 0;
    latency_max        = 0;
    quiet_cycles       = 0;
    progress_seen      = 0;
    for (int i = 0; i < EVENTS; i++) begin
      link_event[i] = 1'b0;
      bus_event[i]  = 1'b0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      checked[q]    = 0;
      queue_head[q] = 0;
      queue_tail[q] = 0;
    end
    for (int i = 0; i <= RESULT_LINES; i++) begin
      section_open[i] = 0;
    end

    // Plusargs
    test_name     = "workload";
    period_ns     = 0.909;
    seed          = 1;
    power_on_core = POWER_ON_CORE;
    power_on_bus  = POWER_ON_BUS;
    reset_cut     = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("por_core=%d", power_on_core));
    void'($value$plusargs("por_bus=%d", power_on_bus));
    void'($value$plusargs("reset_cut=%d", reset_cut));
    gaps           = $test$plusargs("gaps") != 0;
    ready_random   = $test$plusargs("ready_random") != 0;
    random_start   = $test$plusargs("random_start") != 0;
    // Run names has no dropped step and no reset (design.json lists the runs).
    idle_check     = $test$plusargs("idle_check") != 0 || test_name == "names";
    bus_reset_left = power_on_bus;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    $display("RUN test %s, clk period %0.3f ns, gaps %0d, ready_random %0d, seed %0d, power-on rst_n %0d clk cycles, hresetn %0d hclk cycles, reset pulses cut by %0d cycles",
             test_name, period_ns, gaps, ready_random, seed, power_on_core, power_on_bus, reset_cut);

    // Scripts, with every line preset to a value that no file line takes
    for (int i = 0; i < LINK_LINES; i++) begin
      link_script[i] = {264{1'b1}};
    end
    for (int i = 0; i < BUS_LINES; i++) begin
      bus_script[i] = {56{1'b1}};
    end
    for (int i = 0; i < RESULT_LINES; i++) begin
      result_script[i] = {260{1'b1}};
      section_of[i]    = 0;
    end
    link_file   = {"tests/cases/", test_name, ".link.hex"};
    bus_file    = {"tests/cases/", test_name, ".ahb.hex"};
    result_file = {"tests/cases/", test_name, ".res.hex"};
    $readmemh(link_file, link_script);
    $readmemh(bus_file, bus_script);
    $readmemh(result_file, result_script);
    if (link_script[0] === {264{1'b1}}) begin
      fail({link_file, " is missing or empty"});
    end
    if (bus_script[0] === {56{1'b1}}) begin
      fail({bus_file, " is missing or empty"});
    end
    load_results();

    // Clocks: hclk starts at an odd phase to clk
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(HCLK_PHASE_NS);
        forever begin
          hclk = ~hclk;
          #(HCLK_HALF_NS);
        end
      end
    join_none

    // Random start: the simulator has set every flop and memory word from
    // its seed before time 0. The outputs that come from flops show it
    // before the first clock edge, and a start of all zeros means it did not.
    // The design's assertions are enabled by its synchronised reset, which
    // is random until its synchroniser has taken two edges, so they are
    // switched off until the third falling hclk edge, by when both
    // synchronisers hold the reset.
    if (random_start) begin
      $assertoff;
      fork
        begin
          repeat (3) @(negedge hclk);
          $asserton;
        end
      join_none
      #(0.1);
      $display("START state before reset: res_data %064h, ahb_hrdata %08h", res_data, ahb_hrdata);
      if (res_data === '0 && ahb_hrdata === '0) begin
        fail("+random_start given, but the flops start at 0: run with +verilator+rand+reset+2");
      end
    end

    // Power-on reset: rst_n is released between clk edges, hresetn by the
    // AHB master on an hclk edge.
    #(power_on_core * period_ns + 0.3 * period_ns - (random_start ? 0.1 : 0.0));
    rst_n = 1'b1;
    core_rise_time = $realtime;
    wait (hresetn == 1'b1 && bus_reset_left == 0);
    repeat (SETTLE) @(negedge hclk);
    started = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Clock edge counts
  // --------------------------------------------------------------------------
  // The bench samples and drives on falling edges only. Verilator can resume a
  // process waiting on a rising edge after the design's flops have taken that
  // edge, so a rising-edge drive or sample would race the design.
  always @(posedge clk) begin : clk_edges
    clk_cycle++;
    if (clk_edge_time != 0.0) begin
      clk_step = $realtime - clk_edge_time;
    end
    clk_edge_time = $realtime;
    if (rst_n) begin
      if (core_low_edges != 0) begin
        core_last_low   = core_low_edges;
        core_high_edges = 0;
      end
      if (core_high_edges < 1000) begin
        core_high_edges++;
      end
      core_low_edges = 0;
    end else begin
      core_low_edges++;
    end
  end

  // Reset edges are kept clear of every clock edge (core_reset), so this
  // block and the design's synchronisers see the same rst_n at an edge.
  always @(posedge hclk) begin : hclk_edges
    hclk_cycle++;
    hclk_edge_time = $realtime;
    falls_at_edge  = core_falls;
    if (!rst_n) begin
      core_low_at_edge = 1'b1;
      hclk_since_rise  = 0;
    end else begin
      if (core_low_at_edge) begin
        hclk_since_rise = 1;
      end else if (hclk_since_rise != 0 && hclk_since_rise < 1000) begin
        hclk_since_rise++;
      end
      core_low_at_edge = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Link driver
  // --------------------------------------------------------------------------
  task automatic note_link_beat(input bit sop, input bit marked, input int unsigned edge_number);
    link_beats++;
    if (sop) begin
      hyp_beats_taken++;
      beat_in_step = 1;
      step_marked  = marked;
    end else if (beat_in_step != 0) begin
      if (beat_in_step == 1) begin
        first_candidate_edge = edge_number;
      end
      beat_in_step++;
      if (beat_in_step == 9) begin
        step_edge.push_back(edge_number);
        step_is_marked.push_back(step_marked);
        step_issue.push_back(edge_number - first_candidate_edge + 1);
        beat_in_step = 0;
      end
    end
  endtask

  task automatic link_beat(input bit sop, input bit marked, input logic [255:0] data);
    int unsigned gap;

    // Random idle cycles
    gap = 0;
    if (gaps && random_word() % 3 == 0) begin
      gap = 1 + random_word() % 5;
    end
    if (gap != 0) begin
      cand_valid = 1'b0;
      cand_sop   = random_word() % 2 == 1;
      cand_data  = random_beat();
      repeat (gap) @(negedge clk);
    end

    // Beat held until accepted at the next rising edge
    cand_valid = 1'b1;
    cand_sop   = sop;
    cand_data  = data;
    while (cand_ready !== 1'b1) begin
      @(negedge clk);
    end
    note_link_beat(sop, marked, clk_cycle + 1);
    @(negedge clk);
    cand_valid = 1'b0;
  endtask

  function automatic bit near_edge(input realtime at, input realtime edge_time, input realtime half);
    real steps;
    real distance;

    steps    = (at - edge_time) / half;
    distance = (steps - $floor(steps)) * half;
    return distance < EDGE_CLEAR_PS / 1000.0 || distance > half - EDGE_CLEAR_PS / 1000.0;
  endfunction

  // clk_step is the period as simulated, after rounding to the time precision.
  function automatic bit near_clock(input realtime at);
    return near_edge(at, clk_edge_time, clk_step / 2.0) || near_edge(at, hclk_edge_time, HCLK_HALF_NS);
  endfunction

  function automatic int unsigned pulse_length(input int unsigned cycles);
    return cycles > reset_cut ? cycles - reset_cut : 1;
  endfunction

  // Worst phase of rst_n for the crossing: it falls 5 ps after a rising
  // hclk edge that a rising clk edge follows 10 to 40 ps later. The hclk
  // side then clears the request toggle as late as it can, three hclk
  // edges on, and a pulse of whole clk periods rises just before a clk edge,
  // so the clk side samples the toggle for the last time one period early.
  task automatic worst_phase();
    realtime next_clk;
    bit      found;

    found = 1'b0;
    while (!found) begin
      @(posedge hclk);
      next_clk = clk_edge_time + clk_step;
      found    = next_clk - $realtime >= 0.010 && next_clk - $realtime <= 0.040;
    end
    #(0.005);
  endtask

  // The pulse falls offset_ps after a falling clk edge, or at a random
  // point between the clk edges when offset_ps is 0. With at_release the
  // task returns at the rise, so that the next beat is driven in the first
  // clk cycle after it.
  task automatic core_reset(input int unsigned cycles, input int unsigned offset_ps, input bit at_release,
                            input bit worst);
    real     offset;
    realtime length;

    if (offset_ps != 0) begin
      offset = real'(offset_ps) / 1000.0;
    end else begin
      offset = period_ns * (0.05 + 0.4 * real'(random_word() % 1000) / 1000.0);
    end
    length = real'(cycles) * period_ns;
    if (worst) begin
      worst_phase();
    end else begin
      #(offset);
    end
    while (near_clock($realtime) || near_clock($realtime + length)) begin
      #(0.004);
    end
    rst_n        = 1'b0;
    note_core_fall();
    core_falls++;
    core_rise_at = $realtime + length;
    discard_section();
    #(length);
    rst_n          = 1'b1;
    core_rise_time = $realtime;

    // The link driver acts from a low clk phase, and the first rising edge
    // after the release follows the next falling one when clk is high.
    if (!at_release || clk) begin
      @(negedge clk);
    end
  endtask

  // The link script goes on once hresetn is low, so a core reset that
  // follows overlaps it. A second pulse waits for the first to end. With
  // at_release the task returns at the release instead.
  task automatic bus_reset(input int unsigned cycles, input bit at_release);
    while (bus_reset_busy) begin
      @(negedge clk);
      progress++;
    end
    discard_section();
    bus_reset_busy    = 1'b1;
    bus_reset_request = cycles == 0 ? 1 : cycles;
    while (hresetn) begin
      @(negedge clk);
      progress++;
    end
    if (at_release) begin
      wait (hresetn == 1'b1);
      if (clk) begin
        @(negedge clk);
      end
    end
  endtask

  // Scan shift window: in a netlist every flop shifts while scan_en is high,
  // so the result monitor and the AHB master judge nothing until both resets
  // have acted with scan_en low.
  task automatic scan_on();
    scan_active = 1'b1;
    scan_en     = 1'b1;
    test_mode   = 1'b1;
  endtask

  // Both resets fall while the flops still shift. With test_mode high,
  // rst_n then resets the core from the first clk edge after scan_en falls,
  // and test_mode returns low only once the synchronisers hold the reset.
  // With worst, test_mode falls at the first falling clk edge after a rising
  // hclk edge, and not before hresetn has been high for two rising hclk
  // edges: a transfer taken at the first edge after its release has then
  // passed its first data-phase cycle (see scan_test_mode_fall).
  task automatic scan_off(input logic [255:0] data, input bit worst);
    int unsigned waited;
    int unsigned cut;
    real         offset;

    scan_end_event = data[47:32];
    waited         = 0;
    while (!bus_event[data[47:32]] && waited < data[31:0]) begin
      @(negedge clk);
      waited++;
      progress++;
    end

    offset = period_ns * (0.05 + 0.4 * real'(random_word() % 1000) / 1000.0);
    #(offset);
    while (near_clock($realtime)) begin
      #(0.004);
    end
    rst_n        = 1'b0;
    note_core_fall();
    core_falls++;
    core_rise_at = $realtime + 1.0e6;
    discard_section();
    cut = transfers_cut;
    bus_reset(data[79:64], 1'b0);
    cut = transfers_cut - cut;
    @(negedge clk);
    scan_en = 1'b0;

    repeat (SCAN_QUIET) begin
      @(negedge clk);
      progress++;
    end
    scan_active = 1'b0;
    repeat (data[63:48]) begin
      @(negedge clk);
      progress++;
    end
    if (worst) begin
      scan_test_mode_fall();
    end
    test_mode = 1'b0;
    repeat (2) @(negedge clk);

    offset = period_ns * (0.05 + 0.4 * real'(random_word() % 1000) / 1000.0);
    #(offset);
    while (near_clock($realtime)) begin
      #(0.004);
    end
    rst_n          = 1'b1;
    core_rise_time = $realtime;
    @(negedge clk);
    $display("SCAN window: %0d clk cycles with scan_en high, %0d AHB transfers ended in it, %0d cut by hresetn",
             waited, scan_transfers, cut);
  endtask

  // Worst phase of test_mode's fall for the crossing's request path. While
  // test_mode is 1 and rst_n 0, the core reset is seen in hclk directly, so
  // a transfer taken then gets ERROR and sets no request toggle. Had it set
  // one, the fall of test_mode would clear it at the next rising hclk edge,
  // 1.59 to 2.5 ns later. rst_n rises 2 clk cycles after the fall, so the
  // clk side's first edge out of reset is the fifth rising clk edge after
  // it, and its compare still holds the toggle at that edge: the transfer
  // would be performed after the reset.
  task automatic scan_test_mode_fall();
    while (!hresetn) begin
      @(negedge clk);
      progress++;
    end
    repeat (2) @(posedge hclk);
    @(negedge clk);
    scan_worst_falls++;
    $display("SCAN test_mode falls at %0t ps, at the worst phase for the request path (%0d in this run)",
             $realtime, scan_worst_falls);
  endtask

  task automatic drain_section();
    while (section_open[next_section] != 0) begin
      @(negedge clk);
    end
    if (next_section < RESULT_LINES) begin
      next_section++;
    end
  endtask

  initial begin : link_driver
    logic [3:0]   command;
    logic [3:0]   flags;
    logic [255:0] data;

    wait (started);
    @(negedge clk);
    while (!link_done && !finished) begin
      command = link_script[link_line][263:260];
      flags   = link_script[link_line][259:256];
      data    = link_script[link_line][255:0];
      case (command)
        LINK_END: begin
          link_done = 1'b1;
        end
        LINK_BEAT: begin
          link_beat(flags[0], flags[1], data);
        end
        LINK_WAIT: begin
          repeat (data[31:0]) begin
            @(negedge clk);
            progress++;
          end
        end
        LINK_RAISE: begin
          link_event[data[15:0]] = 1'b1;
        end
        LINK_AWAIT: begin
          while (!bus_event[data[15:0]]) begin
            @(negedge clk);
          end
        end
        LINK_RESET: begin
          core_reset(pulse_length(data[31:0]), data[47:32], flags[0], flags[1]);
        end
        LINK_HRESET: begin
          bus_reset(pulse_length(data[31:0]), flags[0]);
        end
        LINK_DRAIN: begin
          drain_section();
        end
        LINK_SCAN_ON: begin
          scan_on();
        end
        LINK_SCAN_OFF: begin
          scan_off(data, flags[1]);
        end
        default: begin
          fail($sformatf("link script line %0d: unknown command %0h", link_line + 1, command));
        end
      endcase
      progress++;
      if (!link_done) begin
        link_line++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master (hclk)
  // --------------------------------------------------------------------------
  // Each falling edge acts on the rising edge just passed, with the outputs
  // sampled at the falling edge before it, and drives for the next one.
  function automatic string bus_text(input int line);
    return $sformatf("AHB script line %0d (%014h)", line + 1, bus_script[line]);
  endfunction

  // Rule of the core reset for an address phase taken at the last rising
  // hclk edge
  function automatic logic [1:0] address_rule();
    if (core_low_at_edge || hclk_since_rise == 1) begin
      return RULE_ERROR;
    end
    if (hclk_since_rise == 2) begin
      return RULE_FREE;
    end
    return RULE_SCRIPT;
  endfunction

  // A reset clears both toggles of the crossing. A transfer past its
  // address phase when a reset falls is recorded by the cycle of the fall,
  // counted from that phase's edge, and by the direction of its toggles.
  // The count of handshakes is exact only while every transfer since the
  // last reset had a known rule.
  task automatic note_core_fall();
    int unsigned index;
    int unsigned cycle;

    index = 0;
    if (data_busy) begin
      index = data_handshake;
      cycle = int'($floor(($realtime - data_edge_time) / period_ns));
    end else if (address_busy && sampled_hreadyout && hclk_edge_time > address_time) begin
      if (address_rule() == RULE_SCRIPT && handshakes_known) begin
        index = handshakes + 1;
      end
      cycle = int'($floor(($realtime - hclk_edge_time) / period_ns));
    end
    if (index != 0) begin
      core_fall_cycles[index % 2][cycle > 63 ? 63 : cycle] = 1'b1;
    end
    handshakes       = 0;
    handshakes_known = 1'b1;
  endtask

  task automatic note_bus_fall();
    int unsigned cycle;

    if (data_busy && data_handshake != 0) begin
      cycle = hclk_cycle - data_edge_cycle;
      bus_fall_cycles[data_handshake % 2][cycle > 63 ? 63 : cycle] = 1'b1;
    end
    handshakes       = 0;
    handshakes_known = 1'b1;
  endtask

  task automatic bus_complete(input bit error);
    logic [3:0]  command;
    logic [31:0] expected;
    bit          want_error;
    logic [1:0]  rule;
    int unsigned cycle;

    command  = bus_script[data_line][55:52];
    expected = bus_script[data_line][31:0];
    transfers++;
    if (error) begin
      transfer_errors++;
    end

    // Core reset: ERROR for an address phase taken while rst_n is low or at
    // the first hclk edge after its rise; either response at the second
    // edge, or when rst_n falls in the data phase. An OKAY in those cases is
    // checked against the script, an ERROR ends the line (a poll repeats).
    rule = data_rule;
    if (rule == RULE_SCRIPT && core_falls != data_core_falls) begin
      rule = RULE_FREE;
    end
    if (rule == RULE_ERROR && !error) begin
      fail($sformatf("%s: OKAY for an address phase taken while rst_n was low or at the first hclk edge after its rise",
                     bus_text(data_line)));
    end
    if (rule == RULE_FREE) begin
      transfers_free++;
    end
    if (rule == RULE_ERROR || (rule == RULE_FREE && error)) begin
      if (rule == RULE_ERROR) begin
        transfers_refused++;
      end
      poll_pending = 1'b0;
      if (command != BUS_POLL) begin
        progress++;
      end
      return;
    end

    // Data phase length of an OKAY that no reset met
    if (!error && rule == RULE_SCRIPT) begin
      cycle = int'($floor((hclk_edge_time - data_edge_time) / period_ns + 0.5));
      if (cycle < phase_min_cycles) begin
        phase_min_cycles = cycle;
      end
      if (cycle > phase_max_cycles) begin
        phase_max_cycles = cycle;
      end
    end

    // Response and read data
    want_error = command == BUS_WRITE_E || command == BUS_READ_E;
    if (error != want_error) begin
      fail($sformatf("%s: expected %s, received %s", bus_text(data_line),
                     want_error ? string'("ERROR") : string'("OKAY"), error ? string'("ERROR") : string'("OKAY")));
    end
    if (command == BUS_READ && sampled_hrdata !== expected) begin
      fail($sformatf("%s: expected read data %08h, received %08h", bus_text(data_line), expected, sampled_hrdata));
    end
    if (idle_check && !error && rule == RULE_SCRIPT
        && (command == BUS_READ || command == BUS_READ_X || command == BUS_READ_K || command == BUS_POLL)
        && bus_script[data_line][51:32] == 20'h00004
        && sampled_hrdata[0] === 1'b1) begin
      idle_reads++;
      tokens_before = token_beats_out;
      while (tokens_before != 0
             && token_time[tokens_before - 1] > hclk_edge_time - IDLE_SAMPLE_HCLK * 2.0 * HCLK_HALF_NS) begin
        tokens_before--;
      end
      if (tokens_before < data_hyp_beats) begin
        fail($sformatf("%s: STATUS.idle 1 with %0d of %0d steps taken before the address phase without a TOKEN beat %0d hclk cycles before the response",
                       bus_text(data_line), data_hyp_beats - tokens_before, data_hyp_beats, IDLE_SAMPLE_HCLK));
      end
    end
    if (command == BUS_READ_K && sampled_hrdata !== expected) begin
      if (changed_words == 0) begin
        changed_line = data_line;
        changed_data = sampled_hrdata;
      end
      changed_words++;
    end
    if (command == BUS_POLL) begin
      poll_pending = 1'b0;
      if (sampled_hrdata[expected[4:0]] == expected[8]) begin
        bus_line++;
        progress++;
      end
    end else begin
      progress++;
    end
  endtask

  task automatic bus_response();
    if (scan_active) begin
      // A scan window ends a transfer at hreadyout and judges no response.
      if (data_busy && sampled_hreadyout === 1'b1) begin
        data_busy = 1'b0;
        scan_transfers++;
        progress++;
      end
    end else if (data_busy) begin
      case ({sampled_hreadyout, sampled_hresp})
        2'b00: begin
          if (data_error_first) begin
            fail($sformatf("%s: ERROR response without its second cycle", bus_text(data_line)));
          end
        end
        2'b01: begin
          if (data_error_first) begin
            fail($sformatf("%s: ERROR response longer than two cycles", bus_text(data_line)));
          end
          data_error_first = 1'b1;
        end
        2'b11: begin
          if (!data_error_first) begin
            fail($sformatf("%s: ERROR response without its first cycle", bus_text(data_line)));
          end
          data_busy = 1'b0;
          bus_complete(1'b1);
        end
        default: begin
          if (data_error_first) begin
            fail($sformatf("%s: OKAY in the second cycle of an ERROR response", bus_text(data_line)));
          end
          data_busy = 1'b0;
          bus_complete(1'b0);
        end
      endcase
    end else if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0) begin
      fail($sformatf("response hreadyout %0d hresp %0d without a transfer, expected a zero-wait OKAY",
                     sampled_hreadyout, sampled_hresp));
    end

    // Address phase taken at the rising edge just passed
    if (address_busy && sampled_hreadyout) begin
      address_busy     = 1'b0;
      data_busy        = 1'b1;
      data_line        = address_line;
      data_error_first = 1'b0;
      data_core_falls  = falls_at_edge;
      data_rule        = address_rule();
      data_edge_time   = hclk_edge_time;
      data_edge_cycle  = hclk_cycle;
      data_hyp_beats   = hyp_beats_taken;

      // Handshakes: one for each transfer under the script's rule, none
      // for ERROR by the rule; a fall since the edge has cleared it.
      data_handshake = 0;
      if (data_rule == RULE_FREE) begin
        handshakes_known = 1'b0;
      end else if (data_rule == RULE_SCRIPT && core_falls == falls_at_edge) begin
        handshakes++;
        data_handshake = handshakes_known ? handshakes : 0;
      end
      ahb_hwdata       = address_write ? address_wdata : random_word();
    end
  endtask

  task automatic bus_present(input int line, input bit write);
    address_busy  = 1'b1;
    address_line  = line;
    address_write = write;
    address_addr  = bus_script[line][51:32];
    address_wdata = bus_script[line][31:0];
    address_time  = $realtime;
    if (first_waiting) begin
      first_waiting = 1'b0;
      first_transfers++;
    end
  endtask

  // Command E: the next transfer's address phase is offered for the first
  // hclk edge after the next release of rst_n (D[0] = 0) or of hresetn
  // (D[0] = 1). The line must be reached before that reset falls.
  bit          first_armed = 1'b0;
  int unsigned first_armed_falls;

  function automatic bit first_ready(input bit bus_side);
    if (bus_side) begin
      return bus_released;
    end
    if (!first_armed) begin
      first_armed       = 1'b1;
      first_armed_falls = core_falls;
    end
    if (core_falls == first_armed_falls) begin
      return 1'b0;
    end
    return rst_n || core_rise_at < hclk_edge_time + 2.0 * HCLK_HALF_NS;
  endfunction

  task automatic bus_issue();
    logic [3:0]  command;
    logic [31:0] data;
    bit          stalled;

    stalled = !started || address_busy || finished;
    while (!stalled) begin
      command = bus_script[bus_line][55:52];
      data    = bus_script[bus_line][31:0];
      stalled = 1'b1;
      if (idle_left != 0) begin
        idle_left--;
        progress++;
        if (idle_left == 0) begin
          bus_line++;
        end
      end else if (irq_waiting) begin
        if (sampled_irq == data[0]) begin
          irq_waiting = 1'b0;
          bus_line++;
          stalled = 1'b0;
        end else if (irq_cycles >= data[31:16]) begin
          fail($sformatf("%s: ahb_irq not %0d within %0d hclk cycles", bus_text(bus_line), data[0], data[31:16]));
        end else begin
          irq_cycles++;
        end
        progress++;
      end else if (!poll_pending && !bus_done) begin
        case (command)
          BUS_WRITE, BUS_WRITE_E: begin
            bus_present(bus_line, 1'b1);
            bus_line++;
          end
          BUS_READ, BUS_READ_E, BUS_READ_X, BUS_READ_K: begin
            bus_present(bus_line, 1'b0);
            bus_line++;
          end
          BUS_POLL: begin
            bus_present(bus_line, 1'b0);
            poll_pending = 1'b1;
          end
          BUS_IDLE: begin
            if (!data_busy) begin
              if (data == 0) begin
                bus_line++;
                stalled = 1'b0;
              end else begin
                idle_left = data;
              end
            end
          end
          BUS_CHANGED: begin
            if (!data_busy) begin
              if (changed_words > data) begin
                fail($sformatf("%s: %0d words read back other than expected, at most %0d allowed; the first: %s, received %08h",
                               bus_text(bus_line), changed_words, data, bus_text(changed_line), changed_data));
              end else if (changed_words != 0) begin
                $display("Readback: %0d words other than expected, %0d allowed: %s, received %08h",
                         changed_words, data, bus_text(changed_line), changed_data);
              end
              changed_words = 0;
              bus_line++;
              progress++;
              stalled = 1'b0;
            end
          end
          BUS_RAISE, BUS_SCAN_END: begin
            if (!data_busy) begin
              bus_event[data[15:0]] = 1'b1;
              bus_line++;
              progress++;
              stalled = 1'b0;
            end
          end
          BUS_AWAIT: begin
            if (link_event[data[15:0]]) begin
              bus_line++;
              progress++;
              stalled = 1'b0;
            end
          end
          BUS_FIRST: begin
            if (first_ready(data[0])) begin
              first_armed   = 1'b0;
              first_waiting = 1'b1;
              bus_line++;
              progress++;
              stalled = 1'b0;
            end
          end
          BUS_IRQ: begin
            if (!data_busy) begin
              irq_waiting = 1'b1;
              irq_cycles  = 0;
              stalled     = 1'b0;
            end
          end
          BUS_END: begin
            if (!data_busy) begin
              bus_done = 1'b1;
            end
          end
          default: begin
            fail($sformatf("%s: unknown command", bus_text(bus_line)));
          end
        endcase
      end
    end

    // Address phase
    ahb_hsel  = 1'b1;
    ahb_hsize = 3'd2;
    if (address_busy) begin
      ahb_htrans = HTRANS_NONSEQ;
      ahb_haddr  = address_addr;
      ahb_hwrite = address_write;
    end else begin
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr  = 20'(random_word());
      ahb_hwrite = random_word() % 2 == 1;
    end
  endtask

  // While hresetn is low the master offers random transfers, which the
  // slave must not take.
  task automatic bus_idle_reset();
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = 20'(random_word());
    ahb_hwrite = random_word() % 2 == 1;
    ahb_hwdata = random_word();
  endtask

  always @(negedge hclk) begin : bus_master
    if (bus_reset_left != 0) begin
      // hresetn low since the last rising edge: the slave must not stall the fabric
      if (hclk_cycle != 0 && !scan_active && ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout is 0 while hresetn is low");
      end
      bus_reset_left--;
      if (bus_reset_left == 0) begin
        hresetn        = 1'b1;
        bus_reset_busy = 1'b0;
        bus_released   = 1'b1;
        bus_issue();
        bus_released   = 1'b0;
      end else begin
        bus_idle_reset();
      end
    end else begin
      if (started) begin
        bus_response();
      end
      bus_issue();

      // hresetn pulse from the link script
      if (bus_reset_request != 0) begin
        hresetn           = 1'b0;
        note_bus_fall();
        bus_falls++;
        bus_reset_left    = bus_reset_request;
        bus_reset_request = 0;
        transfers_cut    += (address_busy ? 1 : 0) + (data_busy ? 1 : 0);
        // Window lines not reached in a scan window are skipped.
        if (scan_active && !bus_event[scan_end_event]) begin
          while (bus_line < BUS_LINES - 1 && bus_script[bus_line][55:52] != BUS_SCAN_END) begin
            bus_line++;
          end
        end
        address_busy      = 1'b0;
        data_busy         = 1'b0;
        poll_pending      = 1'b0;
        irq_waiting       = 1'b0;
        bus_idle_reset();
      end
    end

    sampled_hreadyout = ahb_hreadyout;
    sampled_hresp     = ahb_hresp;
    sampled_hrdata    = ahb_hrdata;
    sampled_irq       = ahb_irq;
  end

  // --------------------------------------------------------------------------
  // Result monitor and watchdog (clk)
  // --------------------------------------------------------------------------
  always @(negedge clk) begin : monitor
    bit ready_next;

    // Watchdog
    if (progress != progress_seen) begin
      progress_seen = progress;
      quiet_cycles  = 0;
    end else begin
      quiet_cycles++;
      if (quiet_cycles >= WATCHDOG) begin
        fail($sformatf("watchdog: no result and no script progress for %0d clk cycles; link script line %0d, AHB script line %0d; %s",
                       WATCHDOG, link_line + 1, bus_line + 1, missing_text()));
      end
    end
    if (clk_cycle >= CYCLE_BOUND) begin
      fail($sformatf("run longer than %0d clk cycles", CYCLE_BOUND));
    end

    // Core reset: link ports quiet from the third clk edge after rst_n
    // falls until the third after it rises, while the synchronised reset
    // lasts. A packet cut by the reset ends once the ports are quiet.
    if (!scan_active && rst_n && core_last_low >= PORT_RESET && core_high_edges <= PORT_RELEASE) begin
      if (cand_ready !== 1'b0) begin
        fail($sformatf("cand_ready is 1 at clk edge %0d after rst_n rose, while its synchroniser still holds the reset",
                       core_high_edges));
      end
      if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid is 1 at clk edge %0d after rst_n rose, while its synchroniser still holds the reset",
                       core_high_edges));
      end
    end
    if (!scan_active && !rst_n && core_low_edges >= PORT_RESET) begin
      judging = 1'b1;
      if (cand_ready !== 1'b0) begin
        fail("cand_ready is 1 while rst_n is low");
      end
      if (res_valid !== 1'b0) begin
        fail("res_valid is 1 while rst_n is low");
      end
      in_packet    = 1'b0;
      beat_in_step = 0;
      beams_seen   = 0;
      step_edge.delete();
      step_is_marked.delete();
      step_issue.delete();
    end

    ready_next = 1'b0;
    if (scan_active) begin
      result_held = 1'b0;
    end else if (judging) begin
      // Result beat held stable until taken
      if (result_held && rst_n && previous_rst_n) begin
        if (res_valid !== 1'b1 || res_type !== held_type || res_last !== held_last || res_data !== held_data) begin
          fail($sformatf("result beat changed before res_ready: held %s, now valid %0d %s",
                         beat_text({1'b0, held_last, held_type}, held_data), res_valid,
                         beat_text({1'b0, res_last, res_type}, res_data)));
        end
      end

      // Step latency: the k-th BEAM beat belongs to the k-th complete step
      if (res_valid && !result_held && res_type == TYPE_BEAM) begin
        if (beams_seen < step_edge.size() && step_is_marked[beams_seen]) begin
          marked_steps++;
          if (step_issue[beams_seen] > issue_max) begin
            issue_max = step_issue[beams_seen];
          end
          if (clk_cycle - step_edge[beams_seen] > latency_max) begin
            latency_max = clk_cycle - step_edge[beams_seen];
          end
          assert (clk_cycle - step_edge[beams_seen] <= LATENCY_BOUND)
            else fail($sformatf("step %0d: BEAM beat %0d clk cycles after the edge that accepted its eighth candidate beat, at most %0d",
                                beams_seen, clk_cycle - step_edge[beams_seen], LATENCY_BOUND));
        end
        beams_seen++;
      end

      // Back-pressure, and the beat taken at the next rising edge
      ready_next = ready_random ? random_word() % 2 == 1 : 1'b1;
      if (res_valid && ready_next) begin
        check_beat(res_type, res_last, res_data);
      end
      result_held = res_valid && !ready_next;
      held_type   = res_type;
      held_last   = res_last;
      held_data   = res_data;
    end
    res_ready      = ready_next;
    previous_rst_n = rst_n;
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------
  initial begin : end_of_run
    wait (link_done && bus_done);
    while (required_left != 0) begin
      @(negedge clk);
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (!finished) begin
      if (marked_steps != 0) begin
        $display("FIGURE step_issue_cycles %0d", issue_max);
        $display("FIGURE step_latency_cycles %0d", latency_max);
      end
      $display("FIGURE cycles %0d", clk_cycle);
      if (idle_check) begin
        $display("IDLE CHECK %0d STATUS reads returned idle 1", idle_reads);
      end
      summary();
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
