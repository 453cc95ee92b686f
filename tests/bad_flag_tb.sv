// ============================================================================
// bad_flag_tb.sv
// Bad-pixel flag of the eco120b revision
// ============================================================================

module bad_flag_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PIXELS  = 2048;
  localparam int COLUMNS = 64;
  localparam int ROWS    = 32;
  localparam int BINS    = 4;

  localparam int     RESET_CYCLES    = 8;
  localparam int     AXI_TIMEOUT     = 200;
  localparam int     STALL_LIMIT     = 5000;
  localparam longint WATCHDOG_CYCLES = 400000;

  localparam logic [15:0] ADDR_CAL    = 16'h0000;
  localparam logic [15:0] ADDR_AIR    = 16'h4000;
  localparam logic [15:0] ADDR_CTRL   = 16'h8004;
  localparam logic [15:0] ADDR_STATUS = 16'h8008;
  localparam logic [15:0] ADDR_PSATS  = 16'h801C;
  localparam logic [15:0] ADDR_LSATS  = 16'h8020;
  localparam logic [15:0] ADDR_COEF   = 16'h8100;

  localparam logic [31:0] CTRL_RUN      = 32'h0000_0001;
  localparam logic [31:0] STATUS_BUSY   = 32'h0000_0001;
  localparam logic [31:0] STATUS_DONE   = 32'h0000_0100;
  localparam logic [31:0] STATUS_PSAT   = 32'h0000_0400;
  localparam logic [31:0] STATUS_LSAT   = 32'h0000_0800;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_0F00;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int BAD_BIT = 10;

  localparam logic [63:0] FLAGGED_RESULT = 64'hFFFF_FFFF_FFFF_FFFF;

  // Air values above 45,426 (the largest L >> 4) keep every line integral
  // from clamping at zero, so only zero gains count in LSAT_COUNT.
  localparam int AIR_LOW = 16'hB200;

  // Pixels of fixed roles. ZERO_FLAGGED and ZERO_LATE have zero gains; the
  // first is flagged in views B and C, the second in view C only, between
  // flagged pixels in view B. The hot
  // pixels saturate the pile-up engine, one flagged and one not. WRITE_REFUSED
  // gets a flag write while RUN = 1, which must not take effect.
  localparam int ZERO_FLAGGED  = 777;
  localparam int ZERO_LATE     = 1500;
  localparam int HOT_FLAGGED   = 900;
  localparam int HOT_PLAIN     = 901;
  localparam int WRITE_REFUSED = 1200;
  localparam int FLAGGED_ROW   = 20;
  localparam int ALTERNATE_ROW = 25;
  localparam int RANDOM_FLAGS  = 24;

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
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  // Inputs change a quarter period after a rising edge of clk and outputs are
  // read on the falling edge. s_axi_aclk rises at every second rising edge of
  // clk, so the falling edge of clk with s_axi_aclk low comes just before one.
  real period_ns;
  real quarter_ns;

  initial begin : clocks
    cycle = 0;
    failed = 0;
    clk = 0;
    s_axi_aclk = 0;
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      s_axi_aclk = !s_axi_aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the test did not finish");
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned random_state;
  int unsigned ready_state;

  function automatic int unsigned xorshift(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_next();
    return xorshift(random_state);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Tables
  // ==========================================================================

  int exp_base [0:32];
  int ln_base  [0:32];

  initial begin : tables
    exp_base = '{ 4096,  4226,  4360,  4499,  4641,  4789,  4941,  5098,  5259,  5426,  5599,
                  5776,  5960,  6149,  6344,  6545,  6753,  6968,  7189,  7417,  7652,  7895,
                  8146,  8404,  8671,  8946,  9230,  9523,  9826, 10138, 10460, 10792, 11134};
    ln_base  = '{    0,  1008,  1987,  2936,  3860,  4757,  5631,  6482,  7312,  8121,  8911,
                  9682, 10435, 11171, 11892, 12596, 13286, 13962, 14624, 15273, 15909, 16533,
                 17146, 17747, 18337, 18917, 19487, 20048, 20598, 21140, 21673, 22197, 22713};
  end

  // ==========================================================================
  // View, calibration and coefficients
  // ==========================================================================

  logic [47:0] beats      [0:PIXELS-1];
  logic [63:0] cal_plain  [0:PIXELS-1];
  logic [63:0] cal_words  [0:PIXELS-1];
  logic [63:0] air_words  [0:PIXELS-1];
  int          coefs      [0:47];
  bit          flagged    [0:PIXELS-1];
  bit          touched    [0:PIXELS-1];

  function automatic int count_of(input int pixel, input int bin);
    return int'(beats[pixel][12*bin +: 12]);
  endfunction

  function automatic int gain_of(input int pixel, input int bin);
    return int'(cal_words[pixel][16 + 12*bin +: 12]);
  endfunction

  // Every count is at least 1 and every coefficient is non-negative, so a
  // line integral is 0xFFFF only for zero gains or a flag.
  task automatic make_view();
    logic [9:0] tau;
    logic [4:0] reserved;
    logic [47:0] gains;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        beats[pixel][12*bin +: 12] = 12'(random_range(1, 4095));
        gains[12*bin +: 12] = 12'(random_range(256, 4095));
        air_words[pixel][16*bin +: 16] = 16'(random_range(AIR_LOW, 16'hFFFE));
      end
      tau = 10'(random_next());
      reserved = 5'(random_next());
      cal_plain[pixel] = {gains, reserved, 1'b0, tau};
    end

    beats[HOT_FLAGGED] = {4{12'hFFF}};
    beats[HOT_PLAIN] = {4{12'hFFF}};
    cal_plain[HOT_FLAGGED][9:0] = 10'h3FF;
    cal_plain[HOT_PLAIN][9:0] = 10'h3FF;
    cal_plain[ZERO_FLAGGED][63:16] = '0;
    cal_plain[ZERO_LATE][63:16] = '0;

    for (int kind = 0; kind < 3; kind++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        for (int input_bin = 0; input_bin < BINS; input_bin++) begin
          case (kind)
            0:       coefs[16*kind + 4*bin + input_bin] = (bin == input_bin) ? 1024 : 8;
            1:       coefs[16*kind + 4*bin + input_bin] = (bin == input_bin) ? 160 : 16;
            default: coefs[16*kind + 4*bin + input_bin] = (bin == input_bin) ? 80 : 4;
          endcase
        end
      end
    end
  endtask

  // ==========================================================================
  // Expected results from the specification's arithmetic
  // ==========================================================================

  int          corrected      [0:PIXELS-1][0:BINS-1];
  int          pixel_psats    [0:PIXELS-1];
  logic [63:0] plain_result   [0:PIXELS-1];
  int          pixel_lsats    [0:PIXELS-1];
  int          total_psats;

  task automatic pile_up(input int pixel);
    longint m;
    longint n;
    longint product;
    longint x;
    longint e;
    int     segment;
    int     fraction;
    int     tau;
    tau = int'(cal_words[pixel][9:0]);
    m = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      m += count_of(pixel, bin);
    end
    n = m;
    e = exp_base[0];
    pixel_psats[pixel] = 0;
    for (int pass_number = 0; pass_number < 3; pass_number++) begin
      product = n * tau;
      if (product >= (64'd1 << 25)) begin
        e = exp_base[32];
        pixel_psats[pixel]++;
      end else begin
        x = product >> 10;
        segment = int'(x >> 10);
        fraction = int'(x & 1023);
        e = exp_base[segment] + (((exp_base[segment + 1] - exp_base[segment]) * fraction) >> 10);
      end
      n = (m * e) >> 12;
    end
    for (int bin = 0; bin < BINS; bin++) begin
      corrected[pixel][bin] = int'((longint'(count_of(pixel, bin)) * e) >> 12);
    end
  endtask

  function automatic longint window_value(input int x, input int y, input int bin);
    if (x < 0 || x >= COLUMNS || y < 0 || y >= ROWS) begin
      return 0;
    end
    return corrected[COLUMNS*y + x][bin];
  endfunction

  function automatic int bit_length(input longint value);
    int length;
    length = 0;
    while (value != 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  task automatic lanes(input int pixel);
    int     x;
    int     y;
    longint centre [0:BINS-1];
    longint edges  [0:BINS-1];
    longint corners[0:BINS-1];
    longint acc;
    longint count;
    longint scaled;
    longint f;
    longint l;
    longint li;
    int     k;
    int     index;
    int     fraction;
    int     air;
    x = pixel % COLUMNS;
    y = pixel / COLUMNS;
    for (int bin = 0; bin < BINS; bin++) begin
      centre[bin] = window_value(x, y, bin);
      edges[bin] = window_value(x - 1, y, bin) + window_value(x + 1, y, bin)
                 + window_value(x, y - 1, bin) + window_value(x, y + 1, bin);
      corners[bin] = window_value(x - 1, y - 1, bin) + window_value(x + 1, y - 1, bin)
                   + window_value(x - 1, y + 1, bin) + window_value(x + 1, y + 1, bin);
    end
    pixel_lsats[pixel] = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      acc = 0;
      for (int input_bin = 0; input_bin < BINS; input_bin++) begin
        acc += coefs[4*bin + input_bin] * centre[input_bin]
             + coefs[16 + 4*bin + input_bin] * edges[input_bin]
             + coefs[32 + 4*bin + input_bin] * corners[input_bin];
      end
      count = acc >>> 10;
      if (count < 0) begin
        count = 0;
      end
      scaled = count * gain_of(pixel, bin);
      if (scaled == 0) begin
        li = 16'hFFFF;
        pixel_lsats[pixel]++;
      end else begin
        k = bit_length(scaled) - 1;
        if (k >= 15) begin
          f = (scaled >> (k - 15)) & 32'h7FFF;
        end else begin
          f = (scaled << (15 - k)) & 32'h7FFF;
        end
        index = int'(f >> 10);
        fraction = int'(f & 1023);
        l = longint'(k) * 22713 + ln_base[index]
          + (((ln_base[index + 1] - ln_base[index]) * fraction) >> 10);
        air = int'(air_words[pixel][16*bin +: 16]);
        li = air - (l >> 4);
        if (li < 0) begin
          li = 0;
          pixel_lsats[pixel]++;
        end
      end
      plain_result[pixel][16*bin +: 16] = 16'(li);
    end
  endtask

  // The flag changes only the flagged centre's own result and its LSAT events.
  task automatic compute_expected();
    total_psats = 0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      pile_up(pixel);
      total_psats += pixel_psats[pixel];
    end
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      lanes(pixel);
    end
  endtask

  function automatic logic [63:0] expected_result(input int pixel);
    return flagged[pixel] ? FLAGGED_RESULT : plain_result[pixel];
  endfunction

  function automatic int expected_lsats();
    int total;
    total = 0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      if (!flagged[pixel]) begin
        total += pixel_lsats[pixel];
      end
    end
    return total;
  endfunction

  // ==========================================================================
  // Count source
  // ==========================================================================

  bit source_on;
  int beat_next;

  initial begin : source
    cnt_valid = 0;
    cnt_sof = 0;
    cnt_data = '0;
    source_on = 0;
    beat_next = 0;
    forever begin
      @(posedge clk);
      #(quarter_ns);
      if (source_on && beat_next < PIXELS) begin
        cnt_valid = 1;
        cnt_sof = (beat_next == 0);
        cnt_data = beats[beat_next];
      end else begin
        cnt_valid = 0;
      end
      @(negedge clk);
      if (cnt_valid && cnt_ready) begin
        beat_next++;
      end
    end
  end

  // ==========================================================================
  // Line-integral sink
  // ==========================================================================

  bit          sink_random;
  int          result_next;
  bit          reference_taken;
  logic [63:0] reference_result [0:PIXELS-1];

  task automatic take_result();
    logic [63:0] expected;
    if (result_next >= PIXELS) begin
      fail($sformatf("result %0d of a view of %0d pixels", result_next, PIXELS));
    end
    expected = expected_result(result_next);
    if (li_sof !== (result_next == 0)) begin
      fail($sformatf("result %0d has li_sof %b", result_next, li_sof));
    end
    if (li_data !== expected) begin
      fail($sformatf("result of pixel %0d (x %0d, y %0d, flag %0d) is %016h, expected %016h",
                     result_next, result_next % COLUMNS, result_next / COLUMNS,
                     flagged[result_next], li_data, expected));
    end
    if (!reference_taken) begin
      reference_result[result_next] = li_data;
    end else if (!flagged[result_next] && li_data !== reference_result[result_next]) begin
      fail($sformatf("result of unflagged pixel %0d is %016h, %016h in the view without flags",
                     result_next, li_data, reference_result[result_next]));
    end
    result_next++;
  endtask

  initial begin : sink
    li_ready = 0;
    result_next = 0;
    sink_random = 0;
    reference_taken = 0;
    forever begin
      @(posedge clk);
      #(quarter_ns);
      li_ready = !sink_random || xorshift(ready_state) % 3 != 0;
      @(negedge clk);
      if (rst_n && li_valid && li_ready) begin
        take_result();
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axi_drive_point();
    @(posedge s_axi_aclk);
    #(quarter_ns);
  endtask

  task automatic axi_sample_point();
    @(negedge clk iff !s_axi_aclk);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    int waited;
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    waited = 0;
    do begin
      axi_sample_point();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %04h not accepted", address));
      end
    end while (!(s_axi_awready && s_axi_wready));
    axi_drive_point();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    waited = 0;
    do begin
      axi_sample_point();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response for %04h", address));
      end
    end while (!s_axi_bvalid);
    response = s_axi_bresp;
    axi_drive_point();
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int waited;
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    waited = 0;
    do begin
      axi_sample_point();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %04h not accepted", address));
      end
    end while (!s_axi_arready);
    axi_drive_point();
    s_axi_arvalid = 0;
    waited = 0;
    do begin
      axi_sample_point();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response for %04h", address));
      end
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_drive_point();
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %08h to %04h answered %0d", data, address, response));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %04h answered %0d", address, response));
    end
  endtask

  function automatic logic [15:0] cal_address(input int pixel, input bit high);
    return ADDR_CAL + 16'(8 * pixel) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] air_address(input int pixel, input bit high);
    return ADDR_AIR + 16'(8 * pixel) + (high ? 16'd4 : 16'd0);
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic load_all();
    for (int index = 0; index < 48; index++) begin
      write_register(ADDR_COEF + 16'(4 * index), 32'(coefs[index] & 12'hFFF));
    end
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      cal_words[pixel] = cal_plain[pixel];
      write_register(cal_address(pixel, 0), cal_words[pixel][31:0]);
      write_register(cal_address(pixel, 1), cal_words[pixel][63:32]);
      write_register(air_address(pixel, 0), air_words[pixel][31:0]);
      write_register(air_address(pixel, 1), air_words[pixel][63:32]);
      flagged[pixel] = 0;
      touched[pixel] = 0;
    end
  endtask

  // A flag goes in by a whole-word write, or by a write of byte 1 alone
  // (bits 15:8) whose other bytes carry junk. Either way bits 15:11 take new
  // random values.
  task automatic set_flag(input int pixel, input bit byte_write);
    logic [31:0] data;
    cal_words[pixel][15:11] = 5'(random_next());
    cal_words[pixel][BAD_BIT] = 1'b1;
    flagged[pixel] = 1;
    touched[pixel] = 1;
    if (byte_write) begin
      data = random_next();
      data[15:8] = cal_words[pixel][15:8];
      write_register(cal_address(pixel, 0), data, 4'b0010);
    end else begin
      write_register(cal_address(pixel, 0), cal_words[pixel][31:0]);
    end
  endtask

  task automatic check_cal_word(input int pixel, input string what);
    logic [31:0] low;
    logic [31:0] high;
    read_register(cal_address(pixel, 0), low);
    read_register(cal_address(pixel, 1), high);
    if ({high, low} !== cal_words[pixel]) begin
      fail($sformatf("%s: CAL word of pixel %0d reads %016h, written %016h",
                     what, pixel, {high, low}, cal_words[pixel]));
    end
  endtask

  task automatic check_flag_words(input string what);
    int checked;
    checked = 0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      if (touched[pixel]) begin
        check_cal_word(pixel, what);
        checked++;
      end
    end
    check_cal_word(WRITE_REFUSED, what);
    $display("%s: %0d CAL words read back unchanged", what, checked + 1);
  endtask

  // ==========================================================================
  // One view
  // ==========================================================================

  task automatic wait_results(input string what);
    int last;
    int still;
    last = result_next;
    still = 0;
    while (result_next < PIXELS) begin
      @(negedge clk);
      if (result_next != last) begin
        last = result_next;
        still = 0;
      end else if (++still > STALL_LIMIT) begin
        fail($sformatf("%s: results stopped at %0d of %0d (beats %0d)", what, result_next, PIXELS, beat_next));
      end
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      if (++polls > 100) begin
        fail({what, ": STATUS.BUSY stays high"});
      end
    end while (status & STATUS_BUSY);
  endtask

  // Stream the view with RUN set, check every result as it is taken, then
  // check and clear the saturation counters and sticky bits.
  task automatic run_view(input string what, input bit random_ready, input bit refused_write);
    logic [31:0] data;
    logic [31:0] expected_status;
    logic [1:0]  response;
    int          flags;
    int          lsats;

    flags = 0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      flags += flagged[pixel];
    end
    lsats = expected_lsats();

    sink_random = random_ready;
    result_next = 0;
    beat_next = 0;
    write_register(ADDR_CTRL, CTRL_RUN);
    source_on = 1;

    // A flag write with RUN = 1 is refused and changes nothing.
    if (refused_write) begin
      while (beat_next < 300) begin
        @(negedge clk);
      end
      data = cal_words[WRITE_REFUSED][31:0];
      data[BAD_BIT] = 1'b1;
      axi_write(cal_address(WRITE_REFUSED, 0), data, 4'hF, response);
      if (response !== SLVERR) begin
        fail($sformatf("%s: flag write with RUN = 1 answered %0d, SLVERR expected", what, response));
      end
    end

    wait_results(what);
    source_on = 0;
    write_register(ADDR_CTRL, 32'h0);
    wait_idle(what);
    repeat (30) @(negedge clk);
    if (result_next != PIXELS) begin
      fail($sformatf("%s: %0d results after the view, %0d expected", what, result_next, PIXELS));
    end

    read_register(ADDR_PSATS, data);
    if (data != 32'(total_psats)) begin
      fail($sformatf("%s: PSAT_COUNT %0d, expected %0d", what, data, total_psats));
    end
    read_register(ADDR_LSATS, data);
    if (data != 32'(lsats)) begin
      fail($sformatf("%s: LSAT_COUNT %0d, expected %0d", what, data, lsats));
    end
    expected_status = STATUS_DONE;
    if (total_psats > 0) begin
      expected_status |= STATUS_PSAT;
    end
    if (lsats > 0) begin
      expected_status |= STATUS_LSAT;
    end
    read_register(ADDR_STATUS, data);
    if ((data & (STATUS_DONE | STATUS_PSAT | STATUS_LSAT)) !== expected_status) begin
      fail($sformatf("%s: STATUS %08h, expected DONE, PSAT and LSAT as %08h", what, data, expected_status));
    end
    write_register(ADDR_PSATS, 32'h0);
    write_register(ADDR_LSATS, 32'h0);
    write_register(ADDR_STATUS, STATUS_STICKY);

    reference_taken = 1;
    $display("%s: %0d flagged pixels, %0d results exact, PSAT_COUNT %0d, LSAT_COUNT %0d, cycle %0d",
             what, flags, result_next, total_psats, lsats, cycle);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  int unsigned seed;

  initial begin : test
    int pixel;
    int pick;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    ready_state = random_state ^ 32'h5A5A_5A5A;

    rst_n = 0;
    s_axi_aresetn = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;

    make_view();

    // Reset
    repeat (2 * RESET_CYCLES) @(posedge clk);
    #(quarter_ns);
    rst_n = 1;
    s_axi_aresetn = 1;
    repeat (RESET_CYCLES) @(posedge clk);

    // Calibration
    load_all();
    compute_expected();
    if (pixel_psats[HOT_FLAGGED] == 0 || pixel_lsats[ZERO_FLAGGED] != 4 || pixel_lsats[ZERO_LATE] != 4) begin
      fail("the view lacks its saturating pixels");
    end
    $display("calibration loaded at cycle %0d", cycle);

    // View A: no flags
    run_view("view A, no flags", 0, 0);

    // View B: first and last pixel, row ends, a whole row, bank edges, a 2 x 2
    // block, alternate pixels, a hot and a zero-gain pixel, random pixels
    set_flag(0, 0);
    set_flag(PIXELS - 1, 0);
    set_flag(COLUMNS - 1, 0);
    set_flag(COLUMNS * (ROWS - 1), 1);
    for (int x = 0; x < COLUMNS; x++) begin
      set_flag(COLUMNS * FLAGGED_ROW + x, x % 2);
    end
    for (int x = 0; x < 16; x += 2) begin
      set_flag(COLUMNS * ALTERNATE_ROW + x, 0);
    end
    set_flag(511, 0);
    set_flag(1024, 0);
    set_flag(1535, 1);
    set_flag(1536, 0);
    set_flag(COLUMNS * 5 + 10, 0);
    set_flag(COLUMNS * 5 + 11, 1);
    set_flag(COLUMNS * 6 + 10, 0);
    set_flag(COLUMNS * 6 + 11, 1);
    set_flag(HOT_FLAGGED, 0);
    set_flag(ZERO_FLAGGED, 1);
    set_flag(ZERO_LATE - 1, 0);
    set_flag(ZERO_LATE + 1, 1);
    pick = 0;
    while (pick < RANDOM_FLAGS) begin
      pixel = random_range(0, PIXELS - 1);
      if (!flagged[pixel] && pixel != ZERO_LATE && pixel != HOT_PLAIN && pixel != WRITE_REFUSED) begin
        set_flag(pixel, pick % 2);
        pick++;
      end
    end
    check_flag_words("flags set");
    run_view("view B, flags set", 0, 1);
    check_cal_word(WRITE_REFUSED, "after the refused write");

    // View C: the second zero-gain pixel flagged too, so no LSAT event is left
    set_flag(ZERO_LATE, 0);
    run_view("view C, all zero gains flagged", 1, 0);

    // View D: every flag cleared, reserved bits as first written
    for (pixel = 0; pixel < PIXELS; pixel++) begin
      if (cal_words[pixel] !== cal_plain[pixel]) begin
        cal_words[pixel] = cal_plain[pixel];
        flagged[pixel] = 0;
        write_register(cal_address(pixel, 0), cal_words[pixel][31:0]);
      end
    end
    check_flag_words("flags cleared");
    run_view("view D, flags cleared", 0, 0);

    $display("BENCH PASS");
    $finish;
  end

endmodule
