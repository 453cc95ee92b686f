// ============================================================================
// pcp_tb.sv
// Self-checking top-level testbench of the count preprocessor
// ============================================================================

module pcp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PIXELS      = 2048;
  localparam int MAX_BEATS   = 16384;
  localparam int MAX_VIEWS   = 64;
  localparam int VIEW_CYCLES = 6144;
  localparam int IDLE_CYCLES = 3000;

  // After a short view the next beat is accepted within 65 drain slots, the
  // held first beat's own slot, one slot of grid alignment and one slot for
  // the input register, counted from the beat that ended the view.
  localparam int SHORT_WAIT_LIMIT = (65 + 3) * 3;

  localparam int RESULT_DEPTH = 11;
  localparam int CENTRE_LAG   = 65;

  localparam int AXI_TIMEOUT = 400;
  localparam int STALL_LIMIT = 5000;

  localparam logic [15:0] ADDR_CAL    = 16'h0000;
  localparam logic [15:0] ADDR_AIR    = 16'h4000;
  localparam logic [15:0] ADDR_ID     = 16'h8000;
  localparam logic [15:0] ADDR_CTRL   = 16'h8004;
  localparam logic [15:0] ADDR_STATUS = 16'h8008;
  localparam logic [15:0] ADDR_IRQ_EN = 16'h800C;
  localparam logic [15:0] ADDR_VIEWS  = 16'h8010;
  localparam logic [15:0] ADDR_FRAMES = 16'h8014;
  localparam logic [15:0] ADDR_SHORTS = 16'h8018;
  localparam logic [15:0] ADDR_PSATS  = 16'h801C;
  localparam logic [15:0] ADDR_LSATS  = 16'h8020;
  localparam logic [15:0] ADDR_COEF   = 16'h8100;

  localparam logic [31:0] ID_VALUE = 32'h5043_5001;

  localparam logic [31:0] CTRL_RUN   = 32'h0000_0001;
  localparam logic [31:0] CTRL_FLUSH = 32'h0000_0002;

  localparam logic [31:0] STATUS_BUSY   = 32'h0000_0001;
  localparam logic [31:0] STATUS_OPEN   = 32'h0000_0002;
  localparam logic [31:0] STATUS_DONE   = 32'h0000_0100;
  localparam logic [31:0] STATUS_FRAME  = 32'h0000_0200;
  localparam logic [31:0] STATUS_PSAT   = 32'h0000_0400;
  localparam logic [31:0] STATUS_LSAT   = 32'h0000_0800;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_0F00;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        cnt_valid;
  logic        cnt_ready;
  logic        cnt_sof;
  logic [47:0] cnt_data;
  logic        li_valid;
  logic        li_ready;
  logic        li_sof;
  logic [63:0] li_data;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pcp_top dut (.*);

  // ==========================================================================
  // Failure and pass
  // ==========================================================================

  longint cycle;
  bit     failed;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (%0.1f ns, cycle %0d)", reason, $realtime, cycle);
    end
    $finish;
  endtask

  task automatic pass();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Inputs change a quarter period after a rising edge of clk and outputs are
  // read on the falling edge, so the bench never races the design's edges.
  // axi_sample rises on the falling edge of clk just before each rising edge
  // of s_axi_aclk.
  real  period_ns;
  real  quarter_ns;
  logic axi_sample;

  initial begin : clocks
    clk = 0;
    s_axi_aclk = 0;
    axi_sample = 0;
    period_ns = 8.696;
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      s_axi_aclk = !s_axi_aclk;
      #(period_ns / 2.0);
      clk = 0;
      axi_sample = !s_axi_aclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic clk_drive();
    @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) begin
      clk_drive();
    end
  endtask

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // In functional mode each reset port is sampled by the first of two
  // flip-flops of its domain, so the domain enters and leaves reset at the
  // second rising edge of its clock after the port changes. The stages below
  // follow the ports by that rule. The front end reads the clk-domain reset,
  // and irq the register bank's interrupt level, at rising edges of
  // s_axi_aclk.
  logic [2:0] core_stages;
  logic [1:0] axi_stages;
  logic       axi_held_n;
  logic       front_core_n;
  logic       front_irq_n;
  bit         checks_on;
  bit         irq_steady;

  always @(posedge clk) begin
    core_stages <= {core_stages[1:0], rst_n};
  end

  always @(posedge s_axi_aclk) begin
    axi_stages   <= {axi_stages[0], s_axi_aresetn};
    axi_held_n   <= axi_stages[1];
    front_core_n <= core_stages[1];
    front_irq_n  <= core_stages[2];
  end

  wire core_in_reset = !core_stages[1];
  wire axi_in_reset  = !axi_stages[1];
  wire axi_ready     = s_axi_awready || s_axi_wready || s_axi_arready;

  // ==========================================================================
  // Port assertions
  // ==========================================================================

  a_core_known : assert property (@(negedge clk) disable iff (!checks_on)
      !$isunknown({cnt_ready, li_valid}) && (!li_valid || !$isunknown({li_sof, li_data})))
    else fail("cnt_ready, li_valid or a valid result is unknown");

  a_li_hold : assert property (@(negedge clk) disable iff (!checks_on || !rst_n)
      li_valid && !li_ready |=> li_valid && $stable(li_data) && $stable(li_sof))
    else fail("li_valid fell or li_data changed while li_ready was low");

  a_core_reset : assert property (@(negedge clk) disable iff (!checks_on || scan_mode)
      core_in_reset |-> !cnt_ready && !li_valid)
    else fail($sformatf("cnt_ready %b or li_valid %b high while the clk domain is in reset", cnt_ready, li_valid));

  a_axi_known : assert property (@(posedge axi_sample) disable iff (!checks_on)
      !$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
    else fail("AXI handshake or irq unknown");

  a_b_hold : assert property (@(posedge axi_sample) disable iff (!checks_on || scan_mode || !s_axi_aresetn)
      s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else fail("write response changed before BREADY");

  a_r_hold : assert property (@(posedge axi_sample) disable iff (!checks_on || scan_mode || !s_axi_aresetn)
      s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp))
    else fail("read response changed before RREADY");

  a_aw_w_together : assert property (@(posedge axi_sample) disable iff (!checks_on)
      s_axi_awvalid && s_axi_wvalid |-> s_axi_awready == s_axi_wready)
    else fail("AWREADY and WREADY not asserted together");

  a_axi_reset : assert property (@(posedge axi_sample) disable iff (!checks_on || scan_mode)
      axi_in_reset |-> !axi_ready && !s_axi_bvalid && !s_axi_rvalid)
    else fail($sformatf("AXI ready or response high while clk_axi is in reset (aw %b w %b ar %b b %b r %b)",
                        s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));

  // A READY is registered, so it can rise only in the cycle after an edge at
  // which the front end was out of its own reset and saw the clk domain out
  // of reset. This allows one READY cycle after the clk domain enters reset.
  a_ready_window : assert property (@(posedge axi_sample) disable iff (!checks_on || scan_mode)
      axi_ready |-> axi_held_n && front_core_n)
    else fail($sformatf("AXI ready high in a cycle after the front end saw a reset (aw %b w %b ar %b)",
                        s_axi_awready, s_axi_wready, s_axi_arready));

  // irq is low from the third rising edge of s_axi_aclk after s_axi_aresetn
  // falls to the third after it rises, and from the first after the clk
  // domain's interrupt register has been reset. While the bench holds a
  // sticky bit and its enable set, irq is high outside those windows.
  a_irq_reset : assert property (@(posedge axi_sample) disable iff (!checks_on || scan_mode)
      !axi_held_n || !front_irq_n |-> !irq)
    else fail("irq high while a reset holds it low");

  a_irq_steady : assert property (@(posedge axi_sample) disable iff (!checks_on || scan_mode || !irq_steady)
      axi_held_n && front_irq_n |-> irq)
    else fail("irq low outside a reset with an enabled sticky bit set");

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic int unsigned random_next(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [63:0] cal_words    [0:PIXELS-1];
  logic [63:0] air_words    [0:PIXELS-1];
  logic [11:0] coef_words   [0:47];
  logic [48:0] beat_words   [0:MAX_BEATS-1];
  logic [64:0] result_words [0:MAX_BEATS-1];
  logic [31:0] info_words   [0:8];

  string case_name;
  int    case_beats;
  int    case_results;
  bit    case_flush;
  int    case_views;

  function automatic int count_lines(input string path);
    int    handle;
    int    lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() > 1) begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_case(input string name);
    string directory;
    int    lines;
    directory = {"tests/cases/", name, "/"};
    if (count_lines({directory, "info.hex"}) != 9) begin
      fail({"missing or malformed ", directory, "info.hex"});
    end
    $readmemh({directory, "info.hex"}, info_words);
    case_beats = int'(info_words[0]);
    case_results = int'(info_words[1]);
    case_flush = info_words[2][0];
    case_views = int'(info_words[8]);
    if (case_beats > MAX_BEATS || case_results > MAX_BEATS || case_views > MAX_VIEWS) begin
      fail({"case too large for the bench: ", name});
    end
    if (count_lines({directory, "cal.hex"}) != PIXELS || count_lines({directory, "air.hex"}) != PIXELS) begin
      fail({"missing or short calibration in ", directory});
    end
    if (count_lines({directory, "coef.hex"}) != 48) begin
      fail({"missing or short coef.hex in ", directory});
    end
    lines = count_lines({directory, "beats.hex"});
    if (lines != case_beats) begin
      fail($sformatf("%sbeats.hex has %0d lines, info.hex says %0d", directory, lines, case_beats));
    end
    lines = count_lines({directory, "results.hex"});
    if (lines != case_results) begin
      fail($sformatf("%sresults.hex has %0d lines, info.hex says %0d", directory, lines, case_results));
    end
    $readmemh({directory, "cal.hex"}, cal_words);
    $readmemh({directory, "air.hex"}, air_words);
    $readmemh({directory, "coef.hex"}, coef_words);
    $readmemh({directory, "beats.hex"}, beat_words);
    $readmemh({directory, "results.hex"}, result_words);
    case_name = name;
    $display("case %s: %0d beats, %0d results, %0d views, flush %0d",
             name, case_beats, case_results, case_views, case_flush);
  endtask

  // ==========================================================================
  // Count source
  // ==========================================================================

  int          beat_count;
  int          beat_next;
  int          beats_accepted;
  bit          source_on;
  bit          source_gaps;
  bit          source_taken;
  int          gap_left;
  int unsigned source_random;
  longint      accept_cycle [0:MAX_BEATS-1];

  // View framing at the port, used to time the wait after a short view
  bit     view_open;
  int     view_pixels;
  bit     short_pending;
  longint short_end_cycle;
  int     short_views;
  int     short_wait_max;
  bit     check_short_wait;

  function automatic int next_gap();
    int unsigned pick;
    if (!source_gaps) begin
      return 0;
    end
    pick = random_next(source_random) % 100;
    if (beat_next % PIXELS == 0 && beat_next > 0) begin
      return int'(random_next(source_random) % 600);
    end
    if (pick < 55) begin
      return 0;
    end
    if (pick < 80) begin
      return 1 + int'(random_next(source_random) % 2);
    end
    if (pick < 92) begin
      return 3 + int'(random_next(source_random) % 8);
    end
    if (pick < 99) begin
      return 11 + int'(random_next(source_random) % 50);
    end
    return 100 + int'(random_next(source_random) % 300);
  endfunction

  task automatic note_accept();
    logic sof;
    int   waited;
    sof = beat_words[beat_next][48];
    accept_cycle[beat_next] = cycle;
    if (check_short_wait && short_pending) begin
      short_pending = 0;
      waited = int'(cycle - short_end_cycle);
      if (waited > short_wait_max) begin
        short_wait_max = waited;
      end
      if (waited > SHORT_WAIT_LIMIT) begin
        fail($sformatf("beat %0d accepted %0d cycles after a short view ended, limit %0d",
                       beat_next, waited, SHORT_WAIT_LIMIT));
      end
    end
    if (!view_open) begin
      view_open = 1;
      view_pixels = 1;
    end else if (sof) begin
      short_views++;
      short_pending = 1;
      short_end_cycle = cycle;
      view_pixels = 1;
    end else begin
      view_pixels++;
    end
    if (view_pixels == PIXELS) begin
      view_open = 0;
    end
    beat_next++;
    beats_accepted++;
  endtask

  initial begin : source
    cnt_valid = 0;
    cnt_sof = 0;
    cnt_data = '0;
    beat_count = 0;
    beat_next = 0;
    beats_accepted = 0;
    source_on = 0;
    source_gaps = 0;
    source_taken = 0;
    gap_left = 0;
    view_open = 0;
    view_pixels = 0;
    short_pending = 0;
    short_end_cycle = 0;
    short_views = 0;
    short_wait_max = 0;
    check_short_wait = 0;
    forever begin
      clk_drive();
      if (source_taken) begin
        source_taken = 0;
        cnt_valid = 0;
        gap_left = next_gap();
      end
      if (!source_on) begin
        cnt_valid = 0;
      end else if (!cnt_valid) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (beat_next < beat_count) begin
          cnt_valid = 1;
          {cnt_sof, cnt_data} = beat_words[beat_next];
        end
      end
      if (!cnt_valid && source_gaps) begin
        cnt_sof = random_next(source_random) % 2 == 1;
        cnt_data = 48'({random_next(source_random), random_next(source_random)});
      end
      @(negedge clk);
      if (cnt_valid && cnt_ready) begin
        source_taken = 1;
        note_accept();
      end
    end
  end

  task automatic start_source(input int count, input bit gaps);
    beat_count = count;
    beat_next = 0;
    beats_accepted = 0;
    source_gaps = gaps;
    gap_left = 0;
    view_open = 0;
    view_pixels = 0;
    short_pending = 0;
    short_views = 0;
    short_wait_max = 0;
    source_on = 1;
  endtask

  // ==========================================================================
  // Line-integral sink
  // ==========================================================================

  int          result_count;
  int          result_next;
  bit          sink_on;
  bit          sink_random;
  int          burst_left;
  int          burst_kind;
  int unsigned sink_random_state;
  longint      result_cycle [0:MAX_BEATS-1];
  int          sof_seen;
  longint      sof_cycle [0:MAX_VIEWS-1];
  real         sof_ns    [0:MAX_VIEWS-1];

  function automatic logic sink_ready();
    int unsigned pick;
    if (!sink_on) begin
      return 0;
    end
    if (!sink_random) begin
      return 1;
    end
    if (burst_left == 0) begin
      burst_left = 1 + int'(random_next(sink_random_state) % 64);
      burst_kind = int'(random_next(sink_random_state) % 8);
      if (random_next(sink_random_state) % 40 == 0) begin
        burst_left = 200 + int'(random_next(sink_random_state) % 300);
        burst_kind = 0;
      end
    end
    burst_left--;
    pick = random_next(sink_random_state) % 4;
    case (burst_kind)
      0, 1:    return 0;
      2:       return pick == 0;
      3, 4:    return pick < 2;
      5:       return pick != 0;
      default: return 1;
    endcase
  endfunction

  task automatic take_result();
    logic [64:0] expected;
    if (result_next >= result_count) begin
      fail($sformatf("unexpected result %0d (sof %0d, data %016h), %0d expected",
                     result_next, li_sof, li_data, result_count));
      return;
    end
    expected = result_words[result_next];
    if ({li_sof, li_data} !== expected) begin
      fail($sformatf("result %0d is sof %0d data %016h, expected sof %0d data %016h",
                     result_next, li_sof, li_data, expected[64], expected[63:0]));
    end
    result_cycle[result_next] = cycle;
    if (li_sof && sof_seen < MAX_VIEWS) begin
      sof_cycle[sof_seen] = cycle;
      sof_ns[sof_seen] = $realtime;
      sof_seen++;
    end
    result_next++;
  endtask

  initial begin : sink
    li_ready = 0;
    result_count = 0;
    result_next = 0;
    sink_on = 0;
    sink_random = 0;
    burst_left = 0;
    burst_kind = 0;
    sof_seen = 0;
    forever begin
      clk_drive();
      li_ready = sink_ready();
      @(negedge clk);
      if (checks_on && li_valid && li_ready) begin
        take_result();
      end
    end
  end

  task automatic expect_results(input int count);
    result_count = count;
    result_next = 0;
    sof_seen = 0;
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit          b_expected;
  bit          r_expected;
  bit          axi_random_ready;
  int unsigned axi_random;
  real         axi_drive_ns;
  longint      write_accept_cycle;
  longint      read_accept_cycle;

  // A response with no transaction of the bench outstanding is an error,
  // which catches replies that a reset should have discarded.
  always @(posedge axi_sample) begin
    if (checks_on && s_axi_bvalid && !b_expected) begin
      fail("BVALID with no write outstanding");
    end
    if (checks_on && s_axi_rvalid && !r_expected) begin
      fail("RVALID with no read outstanding");
    end
  end

  task automatic axi_next_drive();
    @(posedge s_axi_aclk);
    #(quarter_ns);
    axi_drive_ns = $realtime;
  endtask

  task automatic axi_begin();
    if ($realtime != axi_drive_ns) begin
      axi_next_drive();
    end
  endtask

  task automatic axi_sample_point();
    @(posedge axi_sample);
  endtask

  function automatic logic response_ready();
    if (!axi_random_ready) begin
      return 1;
    end
    return random_next(axi_random) % 2 == 0;
  endfunction

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    int waited;
    axi_begin();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (s_axi_awready && s_axi_wready) begin
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %04h not accepted", address));
      end
      axi_next_drive();
    end
    write_accept_cycle = cycle;
    axi_next_drive();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    b_expected = 1;
    waited = 0;
    forever begin
      s_axi_bready = response_ready();
      axi_sample_point();
      if (s_axi_bvalid && s_axi_bready) begin
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response for %04h", address));
      end
      axi_next_drive();
    end
    response = s_axi_bresp;
    axi_next_drive();
    s_axi_bready = 0;
    b_expected = 0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int waited;
    axi_begin();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (s_axi_arready) begin
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %04h not accepted", address));
      end
      axi_next_drive();
    end
    read_accept_cycle = cycle;
    axi_next_drive();
    s_axi_arvalid = 0;
    r_expected = 1;
    waited = 0;
    forever begin
      s_axi_rready = response_ready();
      axi_sample_point();
      if (s_axi_rvalid && s_axi_rready) begin
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response for %04h", address));
      end
      axi_next_drive();
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_next_drive();
    s_axi_rready = 0;
    r_expected = 0;
  endtask

  // Register access with expected outcome

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] expected, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("%s: write %08h to %04h (strobe %b) answered %0d, expected %0d",
                     what, data, address, strobe, response, expected));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected || data !== expected_data) begin
      fail($sformatf("%s: read of %04h gave %08h response %0d, expected %08h response %0d",
                     what, address, data, response, expected_data, expected));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY, "register write");
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %04h answered %0d", address, response));
    end
  endtask

  // ==========================================================================
  // Configuration and checks
  // ==========================================================================

  function automatic logic [15:0] cal_address(input bit air, input int pixel, input bit high);
    return (air ? ADDR_AIR : ADDR_CAL) + 16'(8 * pixel) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] coef_address(input int index);
    return ADDR_COEF + 16'(4 * index);
  endfunction

  function automatic logic [11:0] identity_coef(input int index);
    return (index < 16 && index / 4 == index % 4) ? 12'h400 : 12'h000;
  endfunction

  task automatic load_calibration();
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      write_register(cal_address(0, pixel, 0), cal_words[pixel][31:0]);
      write_register(cal_address(0, pixel, 1), cal_words[pixel][63:32]);
      write_register(cal_address(1, pixel, 0), air_words[pixel][31:0]);
      write_register(cal_address(1, pixel, 1), air_words[pixel][63:32]);
    end
  endtask

  task automatic load_coefficients();
    for (int index = 0; index < 48; index++) begin
      write_register(coef_address(index), {20'h0, coef_words[index]});
    end
  endtask

  task automatic check_coefficients(input bit identity, input string what);
    logic [11:0] expected;
    for (int index = 0; index < 48; index++) begin
      expected = identity ? identity_coef(index) : coef_words[index];
      read_expect(coef_address(index), {20'h0, expected}, OKAY, what);
    end
  endtask

  task automatic check_calibration_sample(input int count, input string what);
    int pixel;
    for (int step = 0; step < count; step++) begin
      pixel = (step * 397 + 11) % PIXELS;
      read_expect(cal_address(0, pixel, 0), cal_words[pixel][31:0], OKAY, what);
      read_expect(cal_address(0, pixel, 1), cal_words[pixel][63:32], OKAY, what);
      read_expect(cal_address(1, pixel, 0), air_words[pixel][31:0], OKAY, what);
      read_expect(cal_address(1, pixel, 1), air_words[pixel][63:32], OKAY, what);
    end
  endtask

  task automatic configure_case();
    load_calibration();
    load_coefficients();
    $display("calibration and coefficients of %s loaded at cycle %0d", case_name, cycle);
  endtask

  task automatic check_counters(input string what);
    read_expect(ADDR_VIEWS,  info_words[3], OKAY, {what, ": VIEW_COUNT"});
    read_expect(ADDR_FRAMES, info_words[4], OKAY, {what, ": FRAME_ERR_COUNT"});
    read_expect(ADDR_SHORTS, info_words[5], OKAY, {what, ": SHORT_COUNT"});
    read_expect(ADDR_PSATS,  info_words[6], OKAY, {what, ": PSAT_COUNT"});
    read_expect(ADDR_LSATS,  info_words[7], OKAY, {what, ": LSAT_COUNT"});
  endtask

  task automatic check_sticky(input string what);
    logic [31:0] status;
    logic [31:0] expected;
    expected = '0;
    if (case_results > 0) begin
      expected |= STATUS_DONE;
    end
    if (info_words[4] != 0) begin
      expected |= STATUS_FRAME;
    end
    if (info_words[6] != 0) begin
      expected |= STATUS_PSAT;
    end
    if (info_words[7] != 0) begin
      expected |= STATUS_LSAT;
    end
    read_register(ADDR_STATUS, status);
    if ((status & (STATUS_STICKY | STATUS_BUSY | STATUS_OPEN)) !== expected) begin
      fail($sformatf("%s: STATUS %08h, expected sticky %08h and idle", what, status, expected));
    end
  endtask

  task automatic wait_not_busy(input int limit, input string what);
    logic [31:0] status;
    int          start;
    start = int'(cycle);
    forever begin
      read_register(ADDR_STATUS, status);
      if (!status[0]) begin
        break;
      end
      if (int'(cycle) - start > limit) begin
        fail({what, ": STATUS.BUSY stays high"});
      end
      clk_cycles(8);
    end
  endtask

  // Progress waits fail when nothing moves for STALL_LIMIT cycles.

  task automatic wait_beats(input int count, input string what);
    int last;
    int still;
    last = beats_accepted;
    still = 0;
    while (beats_accepted < count) begin
      @(negedge clk);
      if (beats_accepted != last) begin
        last = beats_accepted;
        still = 0;
      end else if (++still > STALL_LIMIT) begin
        fail($sformatf("%s: beats stopped at %0d of %0d", what, beats_accepted, count));
      end
    end
  endtask

  task automatic wait_results(input int count, input string what);
    int last;
    int still;
    last = result_next;
    still = 0;
    while (result_next < count) begin
      @(negedge clk);
      if (result_next != last) begin
        last = result_next;
        still = 0;
      end else if (++still > STALL_LIMIT) begin
        fail($sformatf("%s: results stopped at %0d of %0d", what, result_next, count));
      end
    end
  endtask

  task automatic wait_irq(input logic expected, input string what);
    int waited;
    waited = 0;
    while (irq !== expected) begin
      axi_sample_point();
      if (++waited > 16) begin
        fail($sformatf("%s: irq stays %b", what, irq));
      end
    end
    repeat (4) begin
      axi_sample_point();
      if (irq !== expected) begin
        fail($sformatf("%s: irq does not hold at %b", what, expected));
      end
    end
  endtask

  // Stream a loaded case with RUN set and check every result and counter.

  // With stall_flush, the last beats of a flushed case go in while li_ready
  // is low. The result FIFO and its credits take one beat fewer than are
  // offered, so the last beat still waits in the input register when the
  // FLUSH arrives.
  task automatic stream_case(input bit gaps, input bit random_ready, input bit stall_flush);
    int before_stall;
    sink_random = random_ready;
    expect_results(case_results);
    write_register(ADDR_CTRL, CTRL_RUN);
    if (case_flush && stall_flush) begin
      before_stall = case_beats - RESULT_DEPTH - 1;
      start_source(before_stall, gaps);
      wait_beats(before_stall, "stream");
      if (!view_open || view_pixels < CENTRE_LAG + RESULT_DEPTH + 1) begin
        fail("the last view of the case is too short to stall before its FLUSH");
      end
      wait_results(case_results - RESULT_DEPTH - 1 - CENTRE_LAG, "stream");
      clk_cycles(100);
      if (result_next != case_results - RESULT_DEPTH - 1 - CENTRE_LAG) begin
        fail($sformatf("%0d results before the stall, %0d expected",
                       result_next, case_results - RESULT_DEPTH - 1 - CENTRE_LAG));
      end
      sink_on = 0;
      beat_count = case_beats;
      wait_beats(case_beats, "stream with li_ready low");
      clk_cycles(100);
      if (cnt_ready || !li_valid) begin
        fail($sformatf("cnt_ready %b and li_valid %b with the result FIFO full", cnt_ready, li_valid));
      end
      write_register(ADDR_CTRL, CTRL_FLUSH);
      clk_cycles(30);
      sink_on = 1;
    end else begin
      start_source(case_beats, gaps);
      wait_beats(case_beats, "stream");
      if (case_flush) begin
        write_register(ADDR_CTRL, CTRL_FLUSH);
      end
    end
    wait_results(case_results, "stream");
    wait_not_busy(2000, "after the last result");
    clk_cycles(50);
    if (result_next != case_results) begin
      fail("results changed after the last one");
    end
    check_counters(case_name);
    check_sticky(case_name);
    $display("%s: %0d beats and %0d results exact at cycle %0d", case_name, beats_accepted, result_next, cycle);
  endtask

  // ==========================================================================
  // Run: workload, throughput and power windows
  // ==========================================================================

  task automatic test_workload();
    longint distance;
    longint worst;
    longint latency;
    real    idle_start;
    real    idle_end;
    logic [31:0] data;
    int     first_results;

    load_case(case_name);
    if (case_views < 4 || case_flush || case_results != case_beats) begin
      fail("the workload run needs at least four full views");
    end
    configure_case();
    stream_case(0, 0, 0);

    if (sof_seen != case_views) begin
      fail($sformatf("%0d view starts seen on li_sof, %0d expected", sof_seen, case_views));
    end
    worst = 0;
    for (int view = 1; view < case_views; view++) begin
      distance = sof_cycle[view] - sof_cycle[view - 1];
      $display("views %0d to %0d: %0d cycles between first results", view - 1, view, distance);
      if (view >= 2 && distance > worst) begin
        worst = distance;
      end
    end
    $display("FIGURE view_cycles %0d", worst);
    if (worst > longint'(VIEW_CYCLES)) begin
      fail($sformatf("%0d cycles per view in steady state, limit %0d", worst, VIEW_CYCLES));
    end

    // Centre p leaves in the slot of pixel p + 65 of the same view.
    first_results = PIXELS + 1000;
    latency = result_cycle[first_results] - accept_cycle[first_results + 65];
    $display("FIGURE latency_cycles %0d", latency);

    $display("FIGURE load_start_ns %0d", longint'(sof_ns[1]));
    $display("FIGURE load_end_ns %0d", longint'(sof_ns[3]));

    // Idle window
    clk_cycles(100);
    idle_start = $realtime;
    clk_cycles(IDLE_CYCLES);
    idle_end = $realtime;
    if (beats_accepted != case_beats || result_next != case_results) begin
      fail("traffic in the idle window");
    end
    read_register(ADDR_CTRL, data);
    if (data !== CTRL_RUN) begin
      fail($sformatf("CTRL %08h after the idle window, RUN expected", data));
    end
    read_register(ADDR_STATUS, data);
    if ((data & (STATUS_BUSY | STATUS_OPEN)) != 0) begin
      fail($sformatf("STATUS %08h in the idle window", data));
    end
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  // ==========================================================================
  // Runs: back-pressure, gapped input, extremes, framing
  // ==========================================================================

  task automatic test_stream(input bit gaps, input bit random_ready);
    load_case(case_name);
    configure_case();
    stream_case(gaps, random_ready, 0);
  endtask

  task automatic test_framing();
    load_case(case_name);
    configure_case();
    check_short_wait = 1;
    stream_case(0, 0, 1);
    if (short_views == 0) begin
      fail("the framing case ends no view early");
    end
    $display("%0d views ended early by a flag, longest wait for the next beat %0d cycles (limit %0d)",
             short_views, short_wait_max, SHORT_WAIT_LIMIT);
  endtask

  // ==========================================================================
  // Run: RUN cleared in mid-view
  // ==========================================================================

  task automatic test_run_clear();
    int          attempt;
    int          pixel;
    int          index;
    logic [31:0] status;

    load_case(case_name);
    if (case_views < 3 || case_flush) begin
      fail("the RUN run needs at least three full views");
    end
    configure_case();
    expect_results(case_results);
    write_register(ADDR_CTRL, CTRL_RUN);
    start_source(case_beats, 0);
    wait_beats(PIXELS + 1000, "before clearing RUN");
    write_register(ADDR_CTRL, 32'h0);

    // Refused while the view finishes
    attempt = 0;
    while (attempt == 0 || result_next < 2 * PIXELS - 100) begin
      pixel = PIXELS - 1 - attempt % 8;
      index = attempt % 48;
      write_expect(coef_address(index), {20'h0, ~coef_words[index]}, 4'hF, SLVERR, "COEF write while busy");
      write_expect(cal_address(0, pixel, 0), ~cal_words[pixel][31:0], 4'hF, SLVERR, "CAL write while busy");
      write_expect(cal_address(1, pixel, 1), ~air_words[pixel][63:32], 4'hF, SLVERR, "AIR write while busy");
      read_expect(cal_address(0, pixel, 1), 32'h0, SLVERR, "CAL read while busy");
      read_expect(cal_address(1, pixel, 0), 32'h0, SLVERR, "AIR read while busy");
      read_expect(coef_address(index), {20'h0, coef_words[index]}, OKAY, "COEF read while busy");
      read_register(ADDR_STATUS, status);
      if (result_next < 2 * PIXELS && !status[0]) begin
        fail("STATUS.BUSY low with results outstanding");
      end
      attempt++;
    end
    $display("%0d rounds of refused accesses while the view finished", attempt);

    // The view ends with its drain, and no further beat is taken
    wait_results(2 * PIXELS, "after clearing RUN");
    clk_cycles(300);
    if (beats_accepted != 2 * PIXELS || result_next != 2 * PIXELS) begin
      fail($sformatf("%0d beats and %0d results with RUN clear, %0d expected",
                     beats_accepted, result_next, 2 * PIXELS));
    end
    wait_not_busy(1000, "after clearing RUN");
    read_register(ADDR_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_OPEN)) != 0) begin
      fail($sformatf("STATUS %08h with RUN clear and the view finished", status));
    end

    // The refused writes left no trace
    for (int step = 0; step < 8; step++) begin
      pixel = PIXELS - 1 - step;
      read_expect(cal_address(0, pixel, 0), cal_words[pixel][31:0], OKAY, "CAL after refused write");
      read_expect(cal_address(0, pixel, 1), cal_words[pixel][63:32], OKAY, "CAL after refused write");
      read_expect(cal_address(1, pixel, 0), air_words[pixel][31:0], OKAY, "AIR after refused write");
      read_expect(cal_address(1, pixel, 1), air_words[pixel][63:32], OKAY, "AIR after refused write");
    end
    check_coefficients(0, "COEF after refused write");

    // Accepted once idle
    write_expect(coef_address(7), 32'h0000_0ABC, 4'hF, OKAY, "COEF write when idle");
    read_expect(coef_address(7), 32'h0000_0ABC, OKAY, "COEF write when idle");
    write_expect(cal_address(0, 100, 0), 32'h1357_9BDF, 4'hF, OKAY, "CAL write when idle");
    read_expect(cal_address(0, 100, 0), 32'h1357_9BDF, OKAY, "CAL write when idle");
    write_expect(cal_address(1, 1900, 1), 32'h2468_ACE0, 4'hF, OKAY, "AIR write when idle");
    read_expect(cal_address(1, 1900, 1), 32'h2468_ACE0, OKAY, "AIR write when idle");
    write_register(coef_address(7), {20'h0, coef_words[7]});
    write_register(cal_address(0, 100, 0), cal_words[100][31:0]);
    write_register(cal_address(1, 1900, 1), air_words[1900][63:32]);

    // The remaining views after RUN is set again
    write_register(ADDR_CTRL, CTRL_RUN);
    wait_beats(case_beats, "after setting RUN again");
    wait_results(case_results, "after setting RUN again");
    wait_not_busy(2000, "after the last result");
    check_counters(case_name);
  endtask

  // ==========================================================================
  // Run: calibration read-back
  // ==========================================================================

  logic [63:0] written [0:2*PIXELS-1];

  task automatic test_cal_readback();
    int unsigned  random_state;
    int           word;
    int           pixel;
    bit           air;
    bit           high;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [3:0]   strobe;

    random_state = 32'h2545_F491 ^ seed;
    for (word = 0; word < 2 * PIXELS; word++) begin
      written[word] = {random_next(random_state), random_next(random_state)};
    end

    // Full words, CAL then AIR
    for (word = 0; word < 2 * PIXELS; word++) begin
      air = word >= PIXELS;
      pixel = word % PIXELS;
      write_register(cal_address(air, pixel, 0), written[word][31:0]);
      write_register(cal_address(air, pixel, 1), written[word][63:32]);
    end

    // Byte strobes, some with address bits 1:0 set
    for (int step = 0; step < 256; step++) begin
      word = int'(random_next(random_state) % (2 * PIXELS));
      air = word >= PIXELS;
      pixel = word % PIXELS;
      high = random_next(random_state) % 2 == 1;
      strobe = 4'(random_next(random_state));
      data = random_next(random_state);
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      write_expect(cal_address(air, pixel, high) | 16'(step % 4), data, strobe, OKAY, "strobed calibration write");
      if (high) begin
        written[word][63:32] = (written[word][63:32] & ~mask) | (data & mask);
      end else begin
        written[word][31:0] = (written[word][31:0] & ~mask) | (data & mask);
      end
    end

    // Read every word back
    for (word = 0; word < 2 * PIXELS; word++) begin
      air = word >= PIXELS;
      pixel = word % PIXELS;
      read_expect(cal_address(air, pixel, 0), written[word][31:0], OKAY, "calibration read-back");
      read_expect(cal_address(air, pixel, 1) | 16'(word % 4), written[word][63:32], OKAY, "calibration read-back");
    end
    $display("%0d calibration words written and read back", 2 * PIXELS);
  endtask

  // ==========================================================================
  // Run: rst_n alone
  // ==========================================================================

  longint      core_fall_cycle;
  longint      core_rise_cycle;
  int          reset_slverr;
  int          reset_window;
  logic [63:0] kept_cal [0:PIXELS-1];
  logic [63:0] kept_air [0:PIXELS-1];

  // The stream stops and no result is expected once the port rises, because
  // the pipeline has been emptied by then.
  task automatic pulse_core_reset(input int delay, input int hold);
    clk_cycles(delay);
    rst_n = 0;
    core_fall_cycle = cycle;
    clk_cycles(hold);
    source_on = 0;
    expect_results(0);
    rst_n = 1;
    core_rise_cycle = cycle;
    irq_steady = 0;
  endtask

  // At a drive point of clk, claim it for the AXI master when s_axi_aclk has
  // just risen, so that a transaction starts in this very cycle.
  task automatic axi_claim_drive_point();
    if (s_axi_aclk) begin
      axi_drive_ns = $realtime;
    end
  endtask

  // Judge one access that met a reset of the clk domain, by the rising edge of
  // clk at which its address was taken. The domain enters reset at the second
  // edge after the port falls and the front end sees it at the next edge of
  // s_axi_aclk, so an address taken at the third or fourth edge went in while
  // the domain was in reset and must get SLVERR. None is taken after that
  // until the front end sees the release, which puts the first transfer at
  // the fifth or sixth edge after the port rises.
  task automatic check_first_after_core_reset(input longint accepted, input string what);
    longint taken;
    taken = accepted + 1;
    if (taken - core_rise_cycle != 5 && taken - core_rise_cycle != 6) begin
      fail($sformatf("%s: address taken at edge %0d after rst_n rose, the fifth or sixth expected",
                     what, taken - core_rise_cycle));
    end
  endtask

  task automatic judge_core_reset_access(input bit is_write, input longint accepted,
                                         input logic [1:0] response, input logic [31:0] data,
                                         input logic [31:0] previous, input logic [31:0] written);
    longint taken;
    longint enter;
    taken = accepted + 1;
    enter = core_fall_cycle + 2;
    $display("  %s accepted at edge %0d after the fall, %0d after the rise: response %0d data %08h",
             is_write ? "write" : "read ", taken - core_fall_cycle, taken - core_rise_cycle, response, data);
    if (taken <= enter) begin
      if (response == SLVERR) begin
        reset_slverr++;
        if (!is_write && data !== 32'h0) begin
          fail("SLVERR for a read cut by the reset carries data");
        end
      end else if (response != OKAY || (!is_write && data !== previous)) begin
        fail("access cut by the reset got neither its answer nor SLVERR");
      end
    end else if (taken <= enter + 2) begin
      reset_slverr++;
      reset_window++;
      if (response != SLVERR || data !== 32'h0) begin
        fail("access taken after the clk domain entered reset not answered with SLVERR and no data");
      end
    end else begin
      check_first_after_core_reset(accepted, "access waiting for the end of the reset");
      if (response != OKAY) begin
        fail("access after the reset refused");
      end else if (!is_write && data !== 32'h0) begin
        fail("read after the reset did not return the reset value");
      end else if (is_write) begin
        read_expect(ADDR_IRQ_EN, written, OKAY, "write accepted after the reset");
      end
    end
  endtask

  // Present an access offset clk cycles after the port falls (before it, when
  // negative). An access starts only on a rising edge of s_axi_aclk, so an odd
  // positive offset moves the fall instead.
  task automatic core_reset_sweep(input int offset, input bit is_write);
    logic [31:0] data;
    logic [1:0]  response;
    int          access_delay;
    access_delay = offset <= 0 ? 0 : offset + offset % 2;
    write_register(ADDR_IRQ_EN, 32'h0000_0A00);
    axi_next_drive();
    fork
      pulse_core_reset(access_delay - offset, 8);
      begin
        clk_cycles(access_delay);
        axi_claim_drive_point();
        if (is_write) begin
          axi_write(ADDR_IRQ_EN, 32'h0000_0500, 4'hF, response);
          data = 32'h0;
        end else begin
          axi_read(ADDR_IRQ_EN, data, response);
        end
      end
    join
    clk_cycles(4);
    judge_core_reset_access(is_write, is_write ? write_accept_cycle : read_accept_cycle,
                            response, data, 32'h0000_0A00, 32'h0000_0500);
  endtask

  task automatic check_reset_registers(input string what);
    read_expect(ADDR_ID,     ID_VALUE, OKAY, {what, ": ID"});
    read_expect(ADDR_CTRL,   32'h0,    OKAY, {what, ": CTRL"});
    read_expect(ADDR_STATUS, 32'h0,    OKAY, {what, ": STATUS"});
    read_expect(ADDR_IRQ_EN, 32'h0,    OKAY, {what, ": IRQ_EN"});
    read_expect(ADDR_VIEWS,  32'h0,    OKAY, {what, ": VIEW_COUNT"});
    read_expect(ADDR_FRAMES, 32'h0,    OKAY, {what, ": FRAME_ERR_COUNT"});
    read_expect(ADDR_SHORTS, 32'h0,    OKAY, {what, ": SHORT_COUNT"});
    read_expect(ADDR_PSATS,  32'h0,    OKAY, {what, ": PSAT_COUNT"});
    read_expect(ADDR_LSATS,  32'h0,    OKAY, {what, ": LSAT_COUNT"});
    check_coefficients(1, {what, ": COEF"});
    if (irq !== 1'b0) begin
      fail({what, ": irq high"});
    end
  endtask

  task automatic test_core_reset();
    string       after_case;
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    longint      read_accepted;

    after_case = "identity";
    void'($value$plusargs("after=%s", after_case));
    load_case(case_name);
    configure_case();
    write_register(ADDR_IRQ_EN, STATUS_STICKY);
    expect_results(case_results);
    write_register(ADDR_CTRL, CTRL_RUN);
    start_source(case_beats, 0);
    wait_beats(PIXELS + 700, "before the reset");
    wait_irq(1, "first view done");
    irq_steady = 1;

    // Reset in mid-view with a read in flight, a write at once after it
    reset_slverr = 0;
    reset_window = 0;
    $display("rst_n in mid-view at cycle %0d after %0d results", cycle, result_next);
    axi_next_drive();
    fork
      pulse_core_reset(0, 10);
      begin
        axi_read(ADDR_IRQ_EN, read_data, read_response);
        read_accepted = read_accept_cycle;
        if (!rst_n) begin
          @(posedge rst_n);
          axi_claim_drive_point();
        end
        axi_write(ADDR_IRQ_EN, 32'h0000_0500, 4'hF, write_response);
      end
    join
    judge_core_reset_access(0, read_accepted, read_response, read_data, STATUS_STICKY, 32'h0);
    check_first_after_core_reset(write_accept_cycle, "write presented as the reset ended");
    if (write_response !== OKAY) begin
      fail("write presented as the reset ended was refused");
    end
    read_expect(ADDR_IRQ_EN, 32'h0000_0500, OKAY, "write presented as the reset ended");

    // Accesses meeting the reset at several offsets
    for (int offset = -3; offset <= 5; offset++) begin
      core_reset_sweep(offset, 0);
    end
    for (int offset = -2; offset <= 3; offset++) begin
      core_reset_sweep(offset, 1);
    end
    if (reset_slverr == 0 || reset_window == 0) begin
      fail("no access met a reset of the clk domain in the cycle after it entered reset");
    end
    $display("%0d accesses cut by a reset answered with SLVERR, %0d of them taken in reset",
             reset_slverr, reset_window);

    // Last reset, a read presented as it ends, then the reset values
    write_register(ADDR_IRQ_EN, 32'h0000_0F00);
    write_register(coef_address(0), 32'h0000_0123);
    axi_next_drive();
    pulse_core_reset(0, 6);
    axi_claim_drive_point();
    read_expect(ADDR_ID, ID_VALUE, OKAY, "read presented as the reset ended");
    check_first_after_core_reset(read_accept_cycle, "read presented as the reset ended");
    check_reset_registers("after rst_n");

    // Calibration kept
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      kept_cal[pixel] = cal_words[pixel];
      kept_air[pixel] = air_words[pixel];
    end
    check_calibration_sample(16, "calibration after rst_n");
    load_case(after_case);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      if (kept_cal[pixel] !== cal_words[pixel] || kept_air[pixel] !== air_words[pixel]) begin
        fail({"cases ", case_name, " and ", after_case, " differ in calibration"});
      end
    end
    for (int index = 0; index < 48; index++) begin
      if (coef_words[index] !== identity_coef(index)) begin
        fail({"case ", after_case, " does not use the reset coefficients"});
      end
    end
    if (result_next != 0 || li_valid) begin
      fail("result after the reset before any beat");
    end

    // The second case on reset coefficients and kept calibration
    stream_case(0, 0, 0);
    if (sof_seen == 0 || sof_cycle[0] != result_cycle[0]) begin
      fail("first result after the reset lacks li_sof");
    end

    scan_mode_resets();
  endtask

  // With scan_mode set, each reset port drives its internal reset directly.
  // A low pulse that no clock edge sees must still reset its domain, which
  // in functional mode it would not.
  task automatic scan_mode_resets();
    clk_cycles(2);
    scan_mode = 1;
    write_register(ADDR_IRQ_EN, STATUS_STICKY);
    wait_irq(1, "before the resets in scan mode");

    // rst_n between two edges of clk
    clk_drive();
    if (!cnt_ready) begin
      fail("cnt_ready low with RUN set before the reset in scan mode");
    end
    rst_n = 0;
    @(negedge clk);
    if (cnt_ready) begin
      fail("cnt_ready high with rst_n low in scan mode");
    end
    rst_n = 1;
    wait_irq(0, "rst_n pulse in scan mode");
    read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL after an rst_n pulse in scan mode");
    read_expect(ADDR_IRQ_EN, 32'h0, OKAY, "IRQ_EN after an rst_n pulse in scan mode");

    // s_axi_aresetn between two edges of s_axi_aclk, with a read response waiting
    axi_begin();
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1;
    s_axi_rready = 0;
    wait_address_accepted(0, "read before the AXI reset in scan mode");
    r_expected = 1;
    wait_response_valid(0, "read before the AXI reset in scan mode");
    axi_next_drive();
    s_axi_aresetn = 0;
    @(negedge clk);
    s_axi_aresetn = 1;
    r_expected = 0;
    axi_sample_point();
    if (s_axi_rvalid) begin
      fail("read response kept through an s_axi_aresetn pulse in scan mode");
    end
    read_expect(ADDR_ID, ID_VALUE, OKAY, "read after an s_axi_aresetn pulse in scan mode");
    scan_mode = 0;
    clk_cycles(8);
  endtask

  // ==========================================================================
  // Run: s_axi_aresetn alone
  // ==========================================================================

  // Responses outstanding at the reset must never appear, so the bench stops
  // expecting them once the domain is in reset.
  longint axi_rise_cycle;

  task automatic pulse_axi_reset(input int hold);
    s_axi_aresetn = 0;
    repeat (2) begin
      axi_next_drive();
    end
    b_expected = 0;
    r_expected = 0;
    repeat (hold - 2) begin
      axi_next_drive();
    end
    s_axi_aresetn = 1;
    axi_rise_cycle = cycle;
  endtask

  // The front end leaves reset at the second rising edge of s_axi_aclk after
  // the port rises and registers READY at the third, so an address waiting
  // since the reset is taken at the fourth.
  task automatic check_first_after_axi_reset(input longint accepted, input string what);
    if (accepted + 1 != axi_rise_cycle + 8) begin
      fail($sformatf("%s: address taken %0d clk cycles after s_axi_aresetn rose, 8 expected",
                     what, accepted + 1 - axi_rise_cycle));
    end
  endtask

  task automatic wait_address_accepted(input bit is_write, input string what);
    int waited;
    waited = 0;
    forever begin
      axi_sample_point();
      if (is_write ? (s_axi_awready && s_axi_wready) : s_axi_arready) begin
        if (is_write) begin
          write_accept_cycle = cycle;
        end else begin
          read_accept_cycle = cycle;
        end
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail({what, " not accepted"});
      end
      axi_next_drive();
    end
    axi_next_drive();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
  endtask

  task automatic wait_response_valid(input bit is_write, input string what);
    int waited;
    waited = 0;
    forever begin
      axi_sample_point();
      if (is_write ? s_axi_bvalid : s_axi_rvalid) begin
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail({"no response for ", what});
      end
      axi_next_drive();
    end
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;

    load_case(case_name);
    configure_case();
    write_register(ADDR_IRQ_EN, STATUS_DONE);
    expect_results(case_results);
    write_register(ADDR_CTRL, CTRL_RUN);
    start_source(case_beats, 0);
    wait_results(PIXELS + 16, "first view");
    wait_irq(1, "after the first view");
    irq_steady = 1;

    // Read response held back by RREADY, then a read as the reset ends
    axi_begin();
    s_axi_araddr = ADDR_CTRL;
    s_axi_arvalid = 1;
    s_axi_rready = 0;
    wait_address_accepted(0, "read of CTRL");
    r_expected = 1;
    wait_response_valid(0, "read of CTRL");
    axi_next_drive();
    $display("s_axi_aresetn with a read response pending at cycle %0d", cycle);
    pulse_axi_reset(6);
    read_expect(ADDR_IRQ_EN, STATUS_DONE, OKAY, "read presented as the AXI reset ended");
    check_first_after_axi_reset(read_accept_cycle, "read presented as the AXI reset ended");

    // Write response held back by BREADY, then a write as the reset ends
    axi_begin();
    s_axi_awaddr = ADDR_IRQ_EN;
    s_axi_wdata = STATUS_DONE;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = 0;
    wait_address_accepted(1, "write of IRQ_EN");
    b_expected = 1;
    wait_response_valid(1, "write of IRQ_EN");
    axi_next_drive();
    $display("s_axi_aresetn with a write response pending at cycle %0d", cycle);
    pulse_axi_reset(5);
    write_expect(ADDR_IRQ_EN, STATUS_DONE, 4'hF, OKAY, "write presented as the AXI reset ended");
    check_first_after_axi_reset(write_accept_cycle, "write presented as the AXI reset ended");

    // Reset right after a read is accepted, with a read held across it
    axi_begin();
    s_axi_araddr = coef_address(20);
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    wait_address_accepted(0, "read of COEF");
    r_expected = 1;
    $display("s_axi_aresetn with a read just accepted at cycle %0d", cycle);
    s_axi_aresetn = 0;
    repeat (2) begin
      axi_sample_point();
      if (s_axi_rvalid && (s_axi_rresp !== OKAY || s_axi_rdata !== {20'h0, coef_words[20]})) begin
        fail("read answered wrongly as the AXI reset began");
      end
      axi_next_drive();
    end
    r_expected = 0;
    s_axi_rready = 0;
    s_axi_araddr = ADDR_CTRL;
    s_axi_arvalid = 1;
    repeat (3) begin
      axi_next_drive();
    end
    s_axi_aresetn = 1;
    axi_rise_cycle = cycle;
    wait_address_accepted(0, "read held across the AXI reset");
    check_first_after_axi_reset(read_accept_cycle, "read held across the AXI reset");
    r_expected = 1;
    s_axi_rready = 1;
    wait_response_valid(0, "read held across the AXI reset");
    if (s_axi_rresp !== OKAY || s_axi_rdata !== CTRL_RUN) begin
      fail($sformatf("read held across the AXI reset gave %08h response %0d", s_axi_rdata, s_axi_rresp));
    end
    axi_next_drive();
    s_axi_rready = 0;
    r_expected = 0;

    // Register bank kept and irq back
    read_expect(ADDR_CTRL, CTRL_RUN, OKAY, "CTRL after the AXI resets");
    read_expect(ADDR_IRQ_EN, STATUS_DONE, OKAY, "IRQ_EN after the AXI resets");
    read_register(ADDR_STATUS, data);
    if ((data & STATUS_DONE) == 0) begin
      fail("STATUS.DONE lost in the AXI reset");
    end
    check_coefficients(0, "COEF after the AXI resets");
    wait_irq(1, "after the AXI resets");
    if (result_next >= case_results) begin
      fail("the stream ended before the AXI resets were done");
    end

    // The stream carried on
    wait_beats(case_beats, "after the AXI resets");
    wait_results(case_results, "after the AXI resets");
    wait_not_busy(2000, "after the last result");
    check_counters(case_name);
  endtask

  // ==========================================================================
  // Run: register map and interrupt
  // ==========================================================================

  // Pixels 0 to 7 get zero gains, so every result is the zero-count code and
  // every bin is clamped. A dead time of 1023 under all-4095 counts saturates
  // exactly one of the three pile-up passes, and a dead time of 0 none.
  localparam logic [9:0] MINI_TAU [4] = '{10'd1023, 10'd0, 10'd1023, 10'd1023};

  task automatic mini_results(input int count, input int views_first);
    for (int index = 0; index < count; index++) begin
      result_words[index] = {1'b0, 64'hFFFF_FFFF_FFFF_FFFF};
    end
    result_words[0][64] = 1;
    result_words[views_first][64] = 1;
  endtask

  task automatic check_counter_values(input logic [31:0] views, input logic [31:0] frames,
                                      input logic [31:0] shorts, input logic [31:0] psats,
                                      input logic [31:0] lsats, input string what);
    read_expect(ADDR_VIEWS,  views,  OKAY, {what, ": VIEW_COUNT"});
    read_expect(ADDR_FRAMES, frames, OKAY, {what, ": FRAME_ERR_COUNT"});
    read_expect(ADDR_SHORTS, shorts, OKAY, {what, ": SHORT_COUNT"});
    read_expect(ADDR_PSATS,  psats,  OKAY, {what, ": PSAT_COUNT"});
    read_expect(ADDR_LSATS,  lsats,  OKAY, {what, ": LSAT_COUNT"});
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if ((status & (STATUS_STICKY | STATUS_BUSY | STATUS_OPEN)) !== expected) begin
      fail($sformatf("%s: STATUS %08h, expected %08h", what, status, expected));
    end
  endtask

  task automatic test_registers();
    logic [15:0] unmapped [10] = '{16'h8024, 16'h8028, 16'h8080, 16'h80FC, 16'h81C0,
                                   16'h81FC, 16'h8200, 16'h9000, 16'hC000, 16'hFFFC};
    logic [15:0] counters [5] = '{ADDR_VIEWS, ADDR_FRAMES, ADDR_SHORTS, ADDR_PSATS, ADDR_LSATS};
    logic [31:0] counts [5];
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    int          waited;

    axi_random_ready = 1;

    // Reset values
    check_reset_registers("reset values");
    read_expect(ADDR_ID | 16'h1, ID_VALUE, OKAY, "address bits 1:0 ignored");
    read_expect(ADDR_ID | 16'h3, ID_VALUE, OKAY, "address bits 1:0 ignored");

    // Plain registers
    write_register(ADDR_ID, 32'h1234_5678);
    read_expect(ADDR_ID, ID_VALUE, OKAY, "ID after a write");
    write_register(ADDR_IRQ_EN | 16'h2, 32'h0000_0500);
    read_expect(ADDR_IRQ_EN, 32'h0000_0500, OKAY, "IRQ_EN");
    write_register(ADDR_IRQ_EN, 32'h0000_0A00);
    read_expect(ADDR_IRQ_EN, 32'h0000_0A00, OKAY, "IRQ_EN");
    write_register(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    read_expect(ADDR_IRQ_EN, STATUS_STICKY, OKAY, "IRQ_EN unnamed bits");
    write_register(ADDR_IRQ_EN, 32'h0);
    write_register(ADDR_CTRL, 32'hFFFF_FFFC);
    read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL unnamed bits");
    read_expect(ADDR_STATUS, 32'h0, OKAY, "STATUS after writing CTRL");
    for (int index = 0; index < 48; index++) begin
      write_register(coef_address(index), 32'hFFFF_F000 | 32'((index * 741 + 5) % 4096));
    end
    for (int index = 0; index < 48; index++) begin
      read_expect(coef_address(index), 32'((index * 741 + 5) % 4096), OKAY, "COEF pattern");
    end
    for (int index = 0; index < 48; index++) begin
      write_register(coef_address(index), {20'h0, identity_coef(index)});
    end

    // Byte strobes refused on the register bank
    write_expect(ADDR_IRQ_EN, 32'h0000_0F00, 4'b0010, SLVERR, "IRQ_EN partial strobe");
    read_expect(ADDR_IRQ_EN, 32'h0, OKAY, "IRQ_EN after a partial strobe");
    write_expect(ADDR_CTRL, CTRL_RUN, 4'b0001, SLVERR, "CTRL partial strobe");
    read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL after a partial strobe");
    write_expect(coef_address(3), 32'h0000_0777, 4'b0011, SLVERR, "COEF partial strobe");
    read_expect(coef_address(3), 32'h0, OKAY, "COEF after a partial strobe");
    write_expect(ADDR_ID, 32'h0, 4'b1110, SLVERR, "ID partial strobe");

    // Unmapped addresses
    foreach (unmapped[step]) begin
      write_expect(unmapped[step], 32'hFFFF_FFFF, 4'hF, DECERR, "unmapped write");
      read_expect(unmapped[step], 32'h0, DECERR, "unmapped read");
    end
    write_expect(16'h8024, 32'hFFFF_FFFF, 4'b0011, DECERR, "unmapped write with a partial strobe");

    // Write and read presented together: the write goes first
    axi_next_drive();
    fork
      axi_write(ADDR_IRQ_EN, 32'h0000_0300, 4'hF, write_response);
      axi_read(ADDR_IRQ_EN, read_data, read_response);
    join
    if (write_response !== OKAY || read_response !== OKAY || read_data !== 32'h0000_0300
        || read_accept_cycle <= write_accept_cycle) begin
      fail($sformatf("write and read together: read %08h, accepted at %0d after the write at %0d",
                     read_data, read_accept_cycle, write_accept_cycle));
    end
    write_register(ADDR_IRQ_EN, 32'h0);

    // Write address without its data: the read is taken, the write waits
    axi_next_drive();
    s_axi_awaddr = ADDR_IRQ_EN;
    s_axi_awvalid = 1;
    s_axi_araddr = ADDR_IRQ_EN;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (s_axi_awready || s_axi_wready) begin
        fail("write address accepted without its data");
      end
      if (s_axi_arready) begin
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail("read beside a lone write address not accepted");
      end
      axi_next_drive();
    end
    axi_next_drive();
    s_axi_arvalid = 0;
    r_expected = 1;
    wait_response_valid(0, "read beside a lone write address");
    if (s_axi_rresp !== OKAY || s_axi_rdata !== 32'h0) begin
      fail("read beside a lone write address answered wrongly");
    end
    axi_next_drive();
    s_axi_rready = 0;
    r_expected = 0;
    s_axi_wdata = 32'h0000_0600;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    wait_address_accepted(1, "write completed by its data");
    b_expected = 1;
    wait_response_valid(1, "write completed by its data");
    if (s_axi_bresp !== OKAY) begin
      fail("write completed by its data refused");
    end
    axi_next_drive();
    s_axi_bready = 0;
    b_expected = 0;
    read_expect(ADDR_IRQ_EN, 32'h0000_0600, OKAY, "write completed by its data");
    write_register(ADDR_IRQ_EN, 32'h0);

    // Calibration of pixels 0 to 7 for the short stream
    for (int pixel = 0; pixel < 8; pixel++) begin
      write_register(cal_address(0, pixel, 0), {16'h0, 6'h2A, MINI_TAU[pixel % 4]});
      write_register(cal_address(0, pixel, 1), 32'h0);
      write_register(cal_address(1, pixel, 0), 32'h0123_4567);
      write_register(cal_address(1, pixel, 1), 32'h89AB_CDEF);
    end
    for (int beat = 0; beat < 8; beat++) begin
      beat_words[beat] = {1'b0, 48'hFFFF_FFFF_FFFF};
    end
    beat_words[4][48] = 1;
    mini_results(7, 4);
    expect_results(7);

    // No beat taken with RUN clear and no view open
    start_source(3, 0);
    clk_cycles(100);
    if (beats_accepted != 0) begin
      fail("beat accepted with RUN clear and no view open");
    end

    // RUN set: calibration refused, three beats open a view without a flag
    write_register(ADDR_CTRL, CTRL_RUN);
    read_expect(cal_address(0, 0, 0), 32'h0, SLVERR, "CAL read with RUN set");
    write_expect(cal_address(1, 9, 0), 32'h0, 4'hF, SLVERR, "AIR write with RUN set");
    write_expect(coef_address(0), 32'h0, 4'hF, SLVERR, "COEF write with RUN set");
    read_expect(coef_address(0), 32'h0000_0400, OKAY, "COEF read with RUN set");
    wait_beats(3, "first beats");
    clk_cycles(100);
    if (result_next != 0) begin
      fail("result of row 0 before row 1 arrived");
    end
    expect_status(STATUS_BUSY | STATUS_OPEN | STATUS_FRAME | STATUS_PSAT, "view open");
    write_register(ADDR_CTRL, CTRL_RUN | CTRL_FLUSH);
    read_expect(ADDR_CTRL, CTRL_RUN, OKAY, "CTRL after FLUSH with RUN set");
    clk_cycles(30);
    expect_status(STATUS_BUSY | STATUS_OPEN | STATUS_FRAME | STATUS_PSAT, "FLUSH with RUN set");
    check_counter_values(1, 1, 0, 2, 0, "view open");

    // RUN clear: the open view still takes a beat, then a flag ends it
    write_register(ADDR_CTRL, 32'h0);
    beat_count = 6;
    wait_beats(5, "beats with RUN clear");
    wait_results(4, "short view");
    wait_not_busy(1000, "short view");
    clk_cycles(100);
    if (beats_accepted != 5) begin
      fail("beat accepted while a held first beat waits for RUN");
    end
    expect_status(STATUS_DONE | STATUS_FRAME | STATUS_PSAT | STATUS_LSAT, "short view with a held beat");
    check_counter_values(1, 2, 1, 3, 16, "short view with a held beat");

    // RUN set: the held beat starts its view, FLUSH ends it
    write_register(ADDR_CTRL, CTRL_RUN);
    wait_beats(6, "after the held beat");
    beat_count = 7;
    wait_beats(7, "second view");
    clk_cycles(20);
    read_expect(ADDR_VIEWS, 32'd2, OKAY, "held beat started its view");
    write_register(ADDR_CTRL, CTRL_FLUSH);
    read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL after FLUSH");
    wait_results(7, "flushed view");
    wait_not_busy(1000, "flushed view");
    clk_cycles(50);
    if (result_next != 7 || sof_seen != 2) begin
      fail("flushed view gave the wrong number of results or view starts");
    end
    check_counter_values(2, 2, 2, 5, 28, "after FLUSH");
    expect_status(STATUS_STICKY, "after FLUSH");

    // COEF[0] to COEF[8] share word offsets with ID to LSAT_COUNT
    for (int index = 0; index <= 8; index++) begin
      write_register(coef_address(index), 32'h0000_0F03);
    end
    read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL after COEF writes");
    read_expect(ADDR_IRQ_EN, 32'h0, OKAY, "IRQ_EN after COEF writes");
    expect_status(STATUS_STICKY, "STATUS after COEF writes");
    check_counter_values(2, 2, 2, 5, 28, "after COEF writes");
    for (int index = 0; index <= 8; index++) begin
      read_expect(coef_address(index), 32'h0000_0F03, OKAY, "COEF beside the register page");
      write_register(coef_address(index), {20'h0, identity_coef(index)});
    end

    // Interrupt enables and write-one-to-clear
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_EN clear");
    end
    write_expect(ADDR_STATUS, STATUS_STICKY, 4'b0010, SLVERR, "STATUS partial strobe");
    expect_status(STATUS_STICKY, "STATUS after a partial strobe");
    write_register(ADDR_STATUS, STATUS_BUSY | STATUS_OPEN);
    expect_status(STATUS_STICKY, "STATUS after writing its read-only bits");
    for (int bit_index = 8; bit_index < 12; bit_index++) begin
      write_register(ADDR_IRQ_EN, 32'h1 << bit_index);
      wait_irq(1, $sformatf("IRQ_EN bit %0d", bit_index));
      write_register(ADDR_STATUS, 32'h1 << bit_index);
      wait_irq(0, $sformatf("STATUS bit %0d cleared", bit_index));
      expect_status(STATUS_STICKY & ~((32'h1 << (bit_index + 1)) - 1), "write one to clear");
    end
    write_register(ADDR_IRQ_EN, STATUS_STICKY);
    wait_irq(0, "all sticky bits clear");
    write_register(ADDR_IRQ_EN, 32'h0);

    // Counters clear on any write, one at a time
    counts = '{32'd2, 32'd2, 32'd2, 32'd5, 32'd28};
    write_expect(ADDR_LSATS, 32'h0, 4'b0111, SLVERR, "counter partial strobe");
    foreach (counters[step]) begin
      write_register(counters[step], 32'hA5A5_0000 | 32'(step));
      counts[step] = 32'h0;
      foreach (counters[other]) begin
        read_expect(counters[other], counts[other], OKAY, "counter clear");
      end
    end
    axi_random_ready = 0;

    meet_clears();
  endtask

  // ==========================================================================
  // Run: register map, pipeline event in the cycle of a clear
  // ==========================================================================

  // Every beat here carries cnt_sof and zero counts for pixel 0, so each one
  // after the first ends a view of one pixel (an early flag) and gives one
  // zero-count result. Its event increments FRAME_ERR_COUNT and sets
  // STATUS.FRAME. The beat is taken offset clk cycles after the write that
  // clears one of them is presented. Every register-bank write is performed
  // at the same distance from its presentation, so an offset puts the event
  // at the same distance from either clear, and each sweep meets its clear
  // at exactly one offset.
  localparam int MEET_FIRST = -3;
  localparam int MEET_LAST  = 9;
  localparam int MEET_BASE  = 6;
  localparam int MEET_BEATS = 64;

  task automatic wait_input_free(input string what);
    int high;
    int waited;
    high = 0;
    waited = 0;
    while (high < 4) begin
      @(negedge clk);
      high = cnt_ready ? high + 1 : 0;
      if (++waited > SHORT_WAIT_LIMIT + 100) begin
        fail({what, ": cnt_ready stays low after a short view"});
      end
    end
  endtask

  task automatic meet_event(input string what);
    if (beat_next >= MEET_BEATS) begin
      fail("too many beats for the meeting sweep");
    end
    wait_input_free(what);
    beat_count = beat_next + 1;
    wait_beats(beat_count, what);
  endtask

  task automatic meet_clear(input logic [15:0] address, input logic [31:0] data, input int offset,
                            input logic [15:0] read_address, output logic [31:0] value);
    int          beat;
    longint      base;
    logic [1:0]  response;
    wait_input_free("before a meeting");
    axi_next_drive();
    base = cycle;
    beat = beat_next;
    fork
      begin
        repeat (MEET_BASE / 2) begin
          axi_next_drive();
        end
        axi_write(address, data, 4'hF, response);
      end
      begin
        repeat (MEET_BASE - 1 + offset) begin
          @(negedge clk);
        end
        beat_count = beat + 1;
      end
    join
    wait_beats(beat + 1, "meeting beat");
    if (response !== OKAY || accept_cycle[beat] + 1 != base + MEET_BASE + offset) begin
      fail($sformatf("meeting at offset %0d: write answered %0d, beat taken at edge %0d instead of %0d",
                     offset, response, accept_cycle[beat] + 1 - base, MEET_BASE + offset));
    end
    clk_cycles(20);
    read_register(read_address, value);
  endtask

  task automatic meet_clears();
    logic [31:0] value;
    logic [31:0] frames;
    bit          sticky [MEET_FIRST:MEET_LAST];
    logic [31:0] count [MEET_FIRST:MEET_LAST];
    int          sticky_edge;
    int          count_edge;

    for (int beat = 0; beat < MEET_BEATS; beat++) begin
      beat_words[beat] = {1'b1, 48'h0};
      result_words[beat] = {1'b1, 64'hFFFF_FFFF_FFFF_FFFF};
    end
    expect_results(MEET_BEATS);
    write_register(ADDR_CTRL, CTRL_RUN);
    start_source(0, 0);
    meet_event("first beat");

    // STATUS.FRAME, set before each clear
    for (int offset = MEET_LAST; offset >= MEET_FIRST; offset--) begin
      read_register(ADDR_STATUS, value);
      if ((value & STATUS_FRAME) == 0) begin
        meet_event("STATUS.FRAME set again");
      end
      meet_clear(ADDR_STATUS, STATUS_FRAME, offset, ADDR_STATUS, value);
      sticky[offset] = value[9];
    end

    // FRAME_ERR_COUNT, at least 1 before each clear
    for (int offset = MEET_LAST; offset >= MEET_FIRST; offset--) begin
      read_register(ADDR_FRAMES, frames);
      if (frames == 0) begin
        meet_event("FRAME_ERR_COUNT raised again");
      end
      meet_clear(ADDR_FRAMES, 32'h0, offset, ADDR_FRAMES, count[offset]);
    end

    // Each sweep changes once, and the sticky bit survives one offset more
    sticky_edge = MEET_LAST + 1;
    count_edge = MEET_LAST + 1;
    for (int offset = MEET_FIRST; offset <= MEET_LAST; offset++) begin
      $display("offset %3d: STATUS.FRAME %0d, FRAME_ERR_COUNT %0d", offset, sticky[offset], count[offset]);
      if (count[offset] > 1) begin
        fail($sformatf("FRAME_ERR_COUNT %0d after its clear met one increment", count[offset]));
      end
      if (sticky[offset] && sticky_edge > MEET_LAST) begin
        sticky_edge = offset;
      end
      if (count[offset] == 1 && count_edge > MEET_LAST) begin
        count_edge = offset;
      end
      if ((offset > sticky_edge && !sticky[offset]) || (offset > count_edge && count[offset] != 1)) begin
        fail("a late event was lost to an earlier clear");
      end
    end
    if (sticky_edge <= MEET_FIRST || count_edge <= MEET_FIRST || count_edge > MEET_LAST) begin
      fail("the meeting sweep does not bracket the clears");
    end
    if (sticky_edge != count_edge - 1) begin
      fail($sformatf("event in the cycle of its clear: STATUS.FRAME kept from offset %0d, FRAME_ERR_COUNT from %0d",
                     sticky_edge, count_edge));
    end

    // End the last view and check the totals
    write_register(ADDR_CTRL, CTRL_FLUSH);
    wait_results(beats_accepted, "meeting sweep");
    wait_not_busy(1000, "meeting sweep");
    clk_cycles(50);
    if (result_next != beats_accepted) begin
      fail($sformatf("%0d results for %0d beats in the meeting sweep", result_next, beats_accepted));
    end
    read_expect(ADDR_VIEWS,  32'(beats_accepted),     OKAY, "meeting sweep: VIEW_COUNT");
    read_expect(ADDR_SHORTS, 32'(beats_accepted),     OKAY, "meeting sweep: SHORT_COUNT");
    read_expect(ADDR_PSATS,  32'h0,                   OKAY, "meeting sweep: PSAT_COUNT");
    read_expect(ADDR_LSATS,  32'(4 * beats_accepted), OKAY, "meeting sweep: LSAT_COUNT");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  longint      watchdog_cycles;

  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      end
    end
  end

  initial begin : main
    rst_n = 0;
    s_axi_aresetn = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    failed = 0;
    checks_on = 0;
    irq_steady = 0;
    b_expected = 0;
    r_expected = 0;
    axi_random_ready = 0;
    axi_drive_ns = -1.0;
    write_accept_cycle = 0;
    read_accept_cycle = 0;
    reset_slverr = 0;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    watchdog_cycles = 0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "gapped":   case_name = "identity";
      "framing":  case_name = "framing";
      "extremes": case_name = "extremes";
      default:    case_name = "workload";
    endcase
    void'($value$plusargs("case=%s", case_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    source_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    sink_random_state = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    axi_random = 32'h0BAD_F00D ^ seed;

    case (test_name)
      "workload":     watchdog_cycles = 200_000;
      "backpressure": watchdog_cycles = 300_000;
      "gapped":       watchdog_cycles = 250_000;
      "run_clear":    watchdog_cycles = 250_000;
      "cal_readback": watchdog_cycles = 300_000;
      "framing":      watchdog_cycles = 250_000;
      "core_reset":   watchdog_cycles = 300_000;
      "axi_reset":    watchdog_cycles = 200_000;
      "extremes":     watchdog_cycles = 200_000;
      "registers":    watchdog_cycles = 50_000;
      default:        fail({"unknown test ", test_name});
    endcase
    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns);

    // Both domains reset together
    clk_cycles(8);
    rst_n = 1;
    axi_next_drive();
    s_axi_aresetn = 1;
    clk_cycles(8);
    checks_on = 1;
    sink_on = 1;

    case (test_name)
      "workload":     test_workload();
      "backpressure": test_stream(0, 1);
      "gapped":       test_stream(1, 0);
      "run_clear":    test_run_clear();
      "cal_readback": test_cal_readback();
      "framing":      test_framing();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "extremes":     test_stream(0, 0);
      "registers":    test_registers();
      default:        fail({"unknown test ", test_name});
    endcase

    $display("test %s finished at cycle %0d", test_name, cycle);
    pass();
  end

endmodule
