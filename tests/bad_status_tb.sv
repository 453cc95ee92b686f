// ============================================================================
// bad_status_tb.sv
// STATUS.BAD sticky bit of the eco120m revision
// ============================================================================

module bad_status_tb;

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
  localparam logic [15:0] ADDR_IRQ_EN = 16'h800C;
  localparam logic [15:0] ADDR_SHORTS = 16'h8018;
  localparam logic [15:0] ADDR_PSATS  = 16'h801C;
  localparam logic [15:0] ADDR_LSATS  = 16'h8020;
  localparam logic [15:0] ADDR_COEF   = 16'h8100;

  localparam logic [31:0] CTRL_RUN      = 32'h0000_0001;
  localparam logic [31:0] CTRL_FLUSH    = 32'h0000_0002;
  localparam logic [31:0] STATUS_BUSY   = 32'h0000_0001;
  localparam logic [31:0] STATUS_DONE   = 32'h0000_0100;
  localparam logic [31:0] STATUS_PSAT   = 32'h0000_0400;
  localparam logic [31:0] STATUS_LSAT   = 32'h0000_0800;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_0F00;
  localparam logic [31:0] STATUS_BAD    = 32'h0000_1000;
  localparam logic [31:0] IRQ_SOURCES   = 32'h0000_0F00;

  localparam logic [1:0] OKAY = 2'b00;

  localparam int BAD_BIT = 10;

  localparam logic [63:0] FLAGGED_RESULT = 64'hFFFF_FFFF_FFFF_FFFF;

  // Air values above 45,426 (the largest L >> 4) keep every line integral
  // from clamping at zero, so only zero gains count in LSAT_COUNT.
  localparam int AIR_LOW = 16'hB200;

  // Pixels of fixed roles
  localparam int HOT_PIXEL     = 1000;
  localparam int STALL_ZERO    = 1;
  localparam int SHORT_PIXELS  = 300;
  localparam int UNREACHED     = SHORT_PIXELS;
  localparam int LAST_FLAGGED  = 2040;

  // Sweeps of a register write across the event of one pixel's results. The
  // event pixels are SWEEP_SPACING apart, an odd number of slots, so their
  // results alternate in phase against s_axi_aclk and a step of one cycle in
  // the target gives a step of one cycle in the write's offset.
  localparam int SWEEP_FIRST   = 200;
  localparam int SWEEP_SPACING = 41;
  localparam int SWEEP_LEAD    = 50;
  localparam int DELAY_PIXEL   = 16;
  localparam int SETTLE_CYCLES = 24;
  localparam int CLEAR_POINTS  = 40;
  localparam int CLEAR_FIRST   = -28;
  localparam int BAD_POINTS    = 12;
  localparam int BAD_BEFORE    = 5;
  localparam int BAD_SHIFT     = 20;
  localparam int PRESET_GAP    = 8;

  localparam int SWEEP_NONE  = 0;
  localparam int SWEEP_CLEAR = 1;
  localparam int SWEEP_BAD   = 2;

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
  // Every cycle stamp below is the value of cycle at the falling edge before
  // the rising edge of the transfer.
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

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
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
  int          view_pixels;

  function automatic int count_of(input int pixel, input int bin);
    return int'(beats[pixel][12*bin +: 12]);
  endfunction

  function automatic int gain_of(input int pixel, input int bin);
    return int'(cal_words[pixel][16 + 12*bin +: 12]);
  endfunction

  function automatic int clear_pixel(input int point);
    return SWEEP_FIRST + SWEEP_SPACING * point;
  endfunction

  function automatic int bad_pixel(input int point);
    return SWEEP_FIRST + SWEEP_SPACING * point + BAD_SHIFT;
  endfunction

  // Every count is at least 1 and every coefficient is non-negative, so a
  // line integral is 0xFFFF only for zero gains or a flag. The pixels of the
  // LSAT_COUNT sweep have zero gains and give four LSAT events each.
  task automatic make_view();
    logic [9:0]  tau;
    logic [4:0]  reserved;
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

    beats[HOT_PIXEL] = {4{12'hFFF}};
    cal_plain[HOT_PIXEL][9:0] = 10'h3FF;
    cal_plain[STALL_ZERO][63:16] = '0;
    for (int point = 0; point < CLEAR_POINTS; point++) begin
      cal_plain[clear_pixel(point)][63:16] = '0;
    end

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

  // Pixels beyond the view's last accepted pixel count as zero.
  function automatic longint window_value(input int x, input int y, input int bin);
    if (x < 0 || x >= COLUMNS || y < 0 || y >= ROWS) begin
      return 0;
    end
    if (COLUMNS*y + x >= view_pixels) begin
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

  task automatic compute_expected();
    total_psats = 0;
    for (int pixel = 0; pixel < view_pixels; pixel++) begin
      pile_up(pixel);
      total_psats += pixel_psats[pixel];
    end
    for (int pixel = 0; pixel < view_pixels; pixel++) begin
      lanes(pixel);
    end
  endtask

  function automatic logic [63:0] expected_result(input int pixel);
    return flagged[pixel] ? FLAGGED_RESULT : plain_result[pixel];
  endfunction

  function automatic int expected_lsats();
    int total;
    total = 0;
    for (int pixel = 0; pixel < view_pixels; pixel++) begin
      if (!flagged[pixel]) begin
        total += pixel_lsats[pixel];
      end
    end
    return total;
  endfunction

  function automatic int flags_with_result();
    int total;
    total = 0;
    for (int pixel = 0; pixel < view_pixels; pixel++) begin
      total += flagged[pixel];
    end
    return total;
  endfunction

  // ==========================================================================
  // Count source
  // ==========================================================================

  bit     source_on;
  int     beat_next;
  longint accept_cycle [0:PIXELS-1];

  initial begin : source
    cnt_valid = 0;
    cnt_sof = 0;
    cnt_data = '0;
    source_on = 0;
    beat_next = 0;
    forever begin
      @(posedge clk);
      #(quarter_ns);
      if (source_on && beat_next < view_pixels) begin
        cnt_valid = 1;
        cnt_sof = (beat_next == 0);
        cnt_data = beats[beat_next];
      end else begin
        cnt_valid = 0;
      end
      @(negedge clk);
      if (cnt_valid && cnt_ready) begin
        accept_cycle[beat_next] = cycle;
        beat_next++;
      end
    end
  end

  // ==========================================================================
  // Line-integral sink
  // ==========================================================================

  bit     sink_hold;
  int     result_next;
  longint result_cycle [0:PIXELS-1];

  task automatic take_result();
    logic [63:0] expected;
    if (result_next >= view_pixels) begin
      fail($sformatf("result %0d of a view of %0d pixels", result_next, view_pixels));
    end
    expected = expected_result(result_next);
    if (li_sof !== (result_next == 0)) begin
      fail($sformatf("result %0d has li_sof %b", result_next, li_sof));
    end
    if (li_data !== expected) begin
      fail($sformatf("result of pixel %0d (flag %0d) is %016h, expected %016h",
                     result_next, flagged[result_next], li_data, expected));
    end
    result_cycle[result_next] = cycle;
    result_next++;
  endtask

  initial begin : sink
    li_ready = 0;
    sink_hold = 0;
    result_next = 0;
    forever begin
      @(posedge clk);
      #(quarter_ns);
      li_ready = !sink_hold;
      @(negedge clk);
      if (rst_n && li_valid && li_ready) begin
        take_result();
      end
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  logic [31:0] irq_enable;
  bit          irq_must_be_low;

  always @(negedge clk) begin
    if (irq_must_be_low && irq !== 1'b0) begin
      fail($sformatf("irq is %b while it must stay low (IRQ_EN %08h)", irq, irq_enable));
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  longint write_drive_cycle;
  longint write_handshake_cycle;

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
    write_drive_cycle = cycle;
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
    write_handshake_cycle = cycle;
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

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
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
  // Status and interrupt checks
  // ==========================================================================

  bit bad_expected;

  task automatic check_status(input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (data[31:13] !== '0) begin
      fail($sformatf("%s: STATUS %08h, bits 31:13 not 0", what, data));
    end
    if (data[12] !== expected[12]) begin
      fail($sformatf("%s: STATUS.BAD %b, expected %b (STATUS %08h)", what, data[12], expected[12], data));
    end
    if (data !== expected) begin
      fail($sformatf("%s: STATUS %08h, expected %08h", what, data, expected));
    end
  endtask

  // irq comes from a clk_axi register, so it is given a few cycles to follow.
  task automatic check_irq(input logic [31:0] status, input string what);
    logic expected;
    expected = |(status & irq_enable & IRQ_SOURCES);
    repeat (8) @(negedge clk);
    repeat (32) begin
      @(negedge clk);
      if (irq !== expected) begin
        fail($sformatf("%s: irq %b with STATUS %08h and IRQ_EN %08h", what, irq, status, irq_enable));
      end
    end
  endtask

  task automatic write_irq_enable(input logic [31:0] data);
    logic [31:0] readback;
    write_register(ADDR_IRQ_EN, data);
    irq_enable = data & IRQ_SOURCES;
    read_register(ADDR_IRQ_EN, readback);
    if (readback !== irq_enable) begin
      fail($sformatf("IRQ_EN reads %08h after a write of %08h, expected %08h", readback, data, irq_enable));
    end
  endtask

  // The write to STATUS and the check that follow it, with the interrupt.
  task automatic write_status(input logic [31:0] data, input logic [31:0] expected, input string what);
    write_register(ADDR_STATUS, data);
    bad_expected = expected[12];
    check_status(expected, what);
    check_irq(expected, what);
  endtask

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
    end
  endtask

  task automatic set_flag(input int pixel, input bit flag);
    cal_words[pixel][BAD_BIT] = flag;
    flagged[pixel] = flag;
    write_register(cal_address(pixel, 0), cal_words[pixel][31:0]);
  endtask

  task automatic clear_all_flags();
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      if (flagged[pixel]) begin
        set_flag(pixel, 0);
      end
    end
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  // The BAD event of a pixel falls in a cycle in which LSAT_COUNT would count
  // that pixel's results, and every register write is performed a fixed
  // number of cycles after its handshake. Offsets run from the pixel's result
  // on li to the write's handshake. A clear of LSAT_COUNT that meets an
  // increment loses it, so clears swept across a zero-gain pixel read 4
  // before its events and 0 after them. The offset at which the count first
  // drops meets the pixel's first LSAT cycle, and the one at which it reaches
  // 0 meets its last (two lanes count bins 2 and 3 a cycle after bins 0 and
  // 1). BAD is set when the last of the pixel's results is produced, so a W1C
  // at or before the last offset must leave BAD set and a later one must
  // leave it clear. Writes are aimed from the ports alone: results follow
  // beats at a fixed lag, so each write is timed from the beat SWEEP_LEAD
  // pixels after its pixel, and its offset is then measured.
  longint result_delay;
  longint handshake_lag;
  int     first_event_offset;
  int     last_event_offset;
  bit     event_offset_known;
  int     sweep_target [0:63];
  int     sweep_offset [0:63];
  int     sweep_value  [0:63];

  task automatic sweep_point(input int kind, input int pixel, input int target,
                             output int offset, output int value, input string what);
    longint     predicted;
    longint     drive;
    longint     handshake;
    logic [1:0] response;
    logic [31:0] data;

    while (beat_next <= pixel + SWEEP_LEAD) begin
      @(negedge clk);
    end
    predicted = accept_cycle[pixel + SWEEP_LEAD] + result_delay;
    drive = predicted + target - handshake_lag;
    if (cycle > drive - 1) begin
      fail($sformatf("%s: write for pixel %0d due at cycle %0d, too late", what, pixel, drive));
    end
    while (cycle < drive - 1) begin
      @(negedge clk);
    end

    if (kind == SWEEP_CLEAR) begin
      axi_write(ADDR_LSATS, 32'h0, 4'hF, response);
    end else begin
      axi_write(ADDR_STATUS, STATUS_BAD, 4'hF, response);
    end
    handshake = write_handshake_cycle;
    if (response !== OKAY) begin
      fail($sformatf("%s: sweep write for pixel %0d answered %0d", what, pixel, response));
    end

    while (result_next <= pixel) begin
      @(negedge clk);
    end
    while (cycle < ((handshake > result_cycle[pixel]) ? handshake : result_cycle[pixel]) + SETTLE_CYCLES) begin
      @(negedge clk);
    end
    offset = int'(handshake - result_cycle[pixel]);

    if (kind == SWEEP_CLEAR) begin
      read_register(ADDR_LSATS, data);
      value = int'(data);
    end else begin
      read_register(ADDR_STATUS, data);
      check_open_view_status(data, what);
      value = int'(data[12]);
    end
  endtask

  task automatic sweep_clear(input string what);
    string pattern;

    for (int point = 0; point < CLEAR_POINTS; point++) begin
      sweep_target[point] = CLEAR_FIRST + point;
      sweep_point(SWEEP_CLEAR, clear_pixel(point), sweep_target[point],
                  sweep_offset[point], sweep_value[point], what);
    end

    pattern = "";
    for (int point = 0; point < CLEAR_POINTS; point++) begin
      pattern = {pattern, $sformatf(" %0d:%0d", sweep_offset[point], sweep_value[point])};
    end
    $display("%s: offset:LSAT_COUNT%s", what, pattern);

    if (sweep_value[0] != 4 || sweep_value[CLEAR_POINTS - 1] != 0) begin
      fail($sformatf("%s: the clears of LSAT_COUNT did not cross the LSAT events", what));
    end
    first_event_offset = 1000;
    last_event_offset = 1000;
    for (int point = 1; point < CLEAR_POINTS; point++) begin
      if (sweep_offset[point] != sweep_offset[point - 1] + 1) begin
        fail($sformatf("%s: sweep offsets %0d and %0d are not consecutive",
                       what, sweep_offset[point - 1], sweep_offset[point]));
      end
      if (sweep_value[point] > sweep_value[point - 1]) begin
        fail($sformatf("%s: LSAT_COUNT %0d after a clear at offset %0d, %0d at offset %0d",
                       what, sweep_value[point], sweep_offset[point], sweep_value[point - 1], sweep_offset[point - 1]));
      end
      if (sweep_value[point] < 4 && first_event_offset == 1000) begin
        first_event_offset = sweep_offset[point];
      end
      if (sweep_value[point] == 0 && last_event_offset == 1000) begin
        last_event_offset = sweep_offset[point];
      end
    end
    event_offset_known = 1;
    $display("%s: writes at offsets %0d to %0d meet the LSAT events of one pixel",
             what, first_event_offset, last_event_offset);
  endtask

  // Each event pixel has a flagged pixel PRESET_GAP ahead of it, so BAD is
  // set when the W1C arrives.
  task automatic sweep_bad(input string what);
    int    met_first;
    int    met_last;
    int    expected;
    string pattern;

    if (!event_offset_known) begin
      fail($sformatf("%s: no event offsets from the LSAT_COUNT sweep", what));
    end
    met_first = 0;
    met_last = 0;
    pattern = "";
    for (int point = 0; point < BAD_POINTS; point++) begin
      sweep_target[point] = last_event_offset - BAD_BEFORE + point;
      sweep_point(SWEEP_BAD, bad_pixel(point), sweep_target[point],
                  sweep_offset[point], sweep_value[point], what);
      pattern = {pattern, $sformatf(" %0d:%0d", sweep_offset[point], sweep_value[point])};
      expected = (sweep_offset[point] <= last_event_offset);
      if (sweep_value[point] != expected) begin
        fail($sformatf("%s: STATUS.BAD %0d after a W1C at offset %0d for pixel %0d, expected %0d (LSAT events at offsets %0d to %0d)",
                       what, sweep_value[point], sweep_offset[point], bad_pixel(point), expected,
                       first_event_offset, last_event_offset));
      end
      met_first += (sweep_offset[point] == first_event_offset);
      met_last += (sweep_offset[point] == last_event_offset);
    end
    $display("%s: offset:BAD%s", what, pattern);
    if (met_first == 0 || met_last == 0) begin
      fail($sformatf("%s: no W1C at offset %0d or %0d", what, first_event_offset, last_event_offset));
    end
    $display("%s: W1C writes met the event cycle at offset %0d and BAD stayed set", what, last_event_offset);
  endtask

  // ==========================================================================
  // Results held back
  // ==========================================================================

  // In the middle of a view no view has ended since DONE was cleared.
  task automatic check_open_view_status(input logic [31:0] data, input string what);
    if (data[31:13] !== '0 || data[7:2] !== '0) begin
      fail($sformatf("%s: STATUS %08h, unnamed bits not 0", what, data));
    end
    if (data[1:0] !== 2'b11 || data[9:8] !== 2'b00) begin
      fail($sformatf("%s: STATUS %08h in an open view, BUSY and OPEN 1, DONE and FRAME 0 expected", what, data));
    end
  endtask

  // With li_ready low from the start, pixel 0 (flagged) and pixel 1 (zero
  // gains) wait in the result FIFO until the input stalls. BAD and
  // LSAT_COUNT take their events at the same point, so BAD must be set
  // exactly when pixel 1 has been counted.
  task automatic stall_check(input string what);
    logic [31:0] lsats;
    logic [31:0] status;
    int          last;
    int          still;
    last = beat_next;
    still = 0;
    while (still < 60) begin
      @(negedge clk);
      if (beat_next != last || beat_next == 0) begin
        last = beat_next;
        still = 0;
      end else begin
        still++;
      end
    end
    if (result_next != 0 || beat_next >= view_pixels) begin
      fail($sformatf("%s: %0d results taken and %0d beats accepted with li_ready low", what, result_next, beat_next));
    end
    read_register(ADDR_LSATS, lsats);
    read_register(ADDR_STATUS, status);
    check_open_view_status(status, what);
    if (lsats != 0 && lsats != 4) begin
      fail($sformatf("%s: LSAT_COUNT %0d with results held, 0 or 4 expected", what, lsats));
    end
    if (status[12] !== (lsats == 4)) begin
      fail($sformatf("%s: STATUS.BAD %b with LSAT_COUNT %0d and results held", what, status[12], lsats));
    end
    $display("%s: results held after %0d beats, LSAT_COUNT %0d, STATUS %08h", what, beat_next, lsats, status);
    sink_hold = 0;
  endtask

  // ==========================================================================
  // One view
  // ==========================================================================

  task automatic wait_results(input string what);
    int last;
    int still;
    last = result_next;
    still = 0;
    while (result_next < view_pixels) begin
      @(negedge clk);
      if (result_next != last) begin
        last = result_next;
        still = 0;
      end else if (++still > STALL_LIMIT) begin
        fail($sformatf("%s: results stopped at %0d of %0d (beats %0d)", what, result_next, view_pixels, beat_next));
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

  // Stream the view, cut short by FLUSH when pixels is below 2,048 and held
  // at the output first with stall, check every result, the counters and
  // STATUS, then clear the counters and, with clear_after, bits 11:8, which
  // must leave BAD as it was.
  logic [31:0] view_status;

  task automatic run_view(input string what, input int sweep = SWEEP_NONE, input int pixels = PIXELS,
                          input bit clear_after = 1, input bit stall = 0);
    logic [31:0] data;
    logic [31:0] expected_status;
    int          flags;
    int          lsats;

    view_pixels = pixels;
    compute_expected();
    flags = flags_with_result();
    lsats = expected_lsats();

    result_next = 0;
    beat_next = 0;
    sink_hold = stall;
    write_register(ADDR_CTRL, CTRL_RUN);
    handshake_lag = write_handshake_cycle - write_drive_cycle;
    source_on = 1;

    if (stall) begin
      stall_check(what);
    end

    if (sweep != SWEEP_NONE) begin
      while (result_next <= DELAY_PIXEL) begin
        @(negedge clk);
      end
      result_delay = result_cycle[DELAY_PIXEL] - accept_cycle[DELAY_PIXEL + SWEEP_LEAD];
      if (sweep == SWEEP_CLEAR) begin
        sweep_clear(what);
      end else begin
        sweep_bad(what);
      end
    end

    if (pixels < PIXELS) begin
      while (beat_next < pixels) begin
        @(negedge clk);
      end
      write_register(ADDR_CTRL, CTRL_FLUSH);
    end

    wait_results(what);
    source_on = 0;
    write_register(ADDR_CTRL, 32'h0);
    wait_idle(what);
    repeat (30) @(negedge clk);
    if (result_next != view_pixels) begin
      fail($sformatf("%s: %0d results after the view, %0d expected", what, result_next, view_pixels));
    end

    read_register(ADDR_PSATS, data);
    if (data != 32'(total_psats)) begin
      fail($sformatf("%s: PSAT_COUNT %0d, expected %0d", what, data, total_psats));
    end
    read_register(ADDR_LSATS, data);
    if (sweep != SWEEP_CLEAR && data != 32'(lsats)) begin
      fail($sformatf("%s: LSAT_COUNT %0d, expected %0d", what, data, lsats));
    end
    read_register(ADDR_SHORTS, data);
    if (data != 32'(pixels < PIXELS)) begin
      fail($sformatf("%s: SHORT_COUNT %0d, expected %0d", what, data, pixels < PIXELS));
    end

    if (flags > 0) begin
      bad_expected = 1;
    end
    expected_status = STATUS_DONE;
    if (total_psats > 0) begin
      expected_status |= STATUS_PSAT;
    end
    if (lsats > 0) begin
      expected_status |= STATUS_LSAT;
    end
    if (bad_expected) begin
      expected_status |= STATUS_BAD;
    end
    check_status(expected_status, what);
    check_irq(expected_status, what);
    view_status = expected_status;
    $display("%s: %0d pixels, %0d flagged with a result, PSAT_COUNT %0d, LSAT_COUNT %0d, STATUS %08h, cycle %0d",
             what, view_pixels, flags, total_psats, lsats, expected_status, cycle);

    write_register(ADDR_PSATS, 32'h0);
    write_register(ADDR_LSATS, 32'h0);
    write_register(ADDR_SHORTS, 32'h0);
    if (clear_after) begin
      write_status(STATUS_STICKY, bad_expected ? STATUS_BAD : 32'h0, {what, ", bits 11:8 cleared"});
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  int unsigned seed;

  initial begin : test
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    view_pixels = PIXELS;
    bad_expected = 0;
    event_offset_known = 0;
    irq_enable = 0;
    irq_must_be_low = 0;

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

    // Reset values, IRQ_EN without bit 12, W1C of a clear BAD
    check_status(32'h0, "after reset");
    write_irq_enable(32'h0000_1F00);
    write_irq_enable(32'hFFFF_FFFF);
    write_irq_enable(32'h0000_0000);
    write_status(STATUS_BAD, 32'h0, "W1C of BAD while clear");
    irq_must_be_low = 1;

    // Calibration
    load_all();
    $display("calibration loaded at cycle %0d", cycle);

    // View A: no flags, clears of LSAT_COUNT swept across zero-gain pixels
    run_view("view A, no flags, LSAT_COUNT clears swept", SWEEP_CLEAR);

    // View B: pixel 0 alone flagged
    set_flag(0, 1);
    run_view("view B, pixel 0 flagged, results held", SWEEP_NONE, PIXELS, 1, 1);
    set_flag(0, 0);

    // Only BAD set, with every source enabled
    write_irq_enable(32'h0000_1F00);
    repeat (200) @(negedge clk);
    check_status(STATUS_BAD, "only BAD set, IRQ_EN 00000F00");
    irq_must_be_low = 0;

    // Views C and D: no flags, BAD held, DONE raising irq
    run_view("view C, no flags, BAD held");
    run_view("view D, no flags, BAD held", SWEEP_NONE, PIXELS, 0);

    // Writes of 0 to bit 12, then W1C of bit 12 alone
    write_status(32'h0000_0000, view_status, "write of 0");
    write_status(32'hFFFF_EEFF, STATUS_DONE | STATUS_BAD, "W1C of every bit but 8 and 12");
    write_status(STATUS_BAD, STATUS_DONE, "W1C of BAD");
    write_status(STATUS_DONE, 32'h0, "W1C of DONE");

    // View E: pixel 2047 alone flagged
    set_flag(PIXELS - 1, 1);
    run_view("view E, pixel 2047 flagged");
    write_status(STATUS_BAD, 32'h0, "W1C of BAD after view E");

    // View F: short view, flagged pixels never reached
    set_flag(UNREACHED, 1);
    run_view("view F, short, flags beyond its end", SWEEP_NONE, SHORT_PIXELS);
    clear_all_flags();

    // View G: W1C of BAD swept across the event of flagged pixels
    for (int point = 0; point < BAD_POINTS; point++) begin
      set_flag(bad_pixel(point) - PRESET_GAP, 1);
      set_flag(bad_pixel(point), 1);
    end
    set_flag(LAST_FLAGGED, 1);
    run_view("view G, W1C of BAD swept", SWEEP_BAD);
    clear_all_flags();

    // s_axi_aresetn alone keeps BAD, rst_n clears it
    s_axi_aresetn = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(quarter_ns);
    s_axi_aresetn = 1;
    repeat (RESET_CYCLES) @(posedge clk);
    check_status(STATUS_BAD, "after s_axi_aresetn alone");
    check_irq(STATUS_BAD, "after s_axi_aresetn alone");
    rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(quarter_ns);
    rst_n = 1;
    repeat (RESET_CYCLES) @(posedge clk);
    irq_enable = 0;
    check_status(32'h0, "after rst_n alone");
    check_irq(32'h0, "after rst_n alone");

    $display("BENCH PASS");
    $finish;
  end

endmodule
