// ============================================================================
// cal1k_store_tb.sv
// Calibration store of the cal1k derivative against a memory model
// ============================================================================

module cal1k_store_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam realtime HALF_PERIOD = 4.1665ns;
  localparam realtime DRIVE_DELAY = 1ns;

  localparam int PIXELS          = 2048;
  localparam int BANKS           = 4;
  localparam int LATENCY         = 4;
  localparam int RESET_CYCLES    = 4;
  localparam int SLOTS           = 3000;
  localparam int STROBE_WRITES   = 400;
  localparam int RANDOM_READS    = 400;
  localparam int REQUEST_PERCENT = 80;
  localparam int REPORT_LIMIT    = 20;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_i;
  logic        rst_n_i;
  logic        scan_en_i;
  logic        dt_req_i;
  logic [10:0] dt_pixel_i;
  logic        dt_valid_o;
  logic [9:0]  dt_tau_o;
  logic        ga_req_i;
  logic [10:0] ga_pixel_i;
  logic        ga_valid_o;
  logic [47:0] ga_gain_o;
  logic [63:0] ga_air_o;
  logic        host_req_i;
  logic        host_we_i;
  logic        host_air_i;
  logic [10:0] host_pixel_i;
  logic        host_half_i;
  logic [31:0] host_wdata_i;
  logic [3:0]  host_wstrb_i;
  logic        host_ack_o;
  logic [31:0] host_rdata_o;

  pcp_cal dut (.*);

  // macro pins
  logic [BANKS-1:0] pin_men;
  logic [BANKS-1:0] pin_wen;
  logic [BANKS-1:0] pin_ren;
  logic [9:0]       pin_addr [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_pins
    assign pin_men[b]  = dut.g_bank[b].u_mem.u_macro.A_MEN;
    assign pin_wen[b]  = dut.g_bank[b].u_mem.u_macro.A_WEN;
    assign pin_ren[b]  = dut.g_bank[b].u_mem.u_macro.A_REN;
    assign pin_addr[b] = dut.g_bank[b].u_mem.u_macro.A_ADDR;
  end

  initial begin : clock
    clk_i = 1'b0;
    forever #HALF_PERIOD clk_i = !clk_i;
  end

  // ==========================================================================
  // Memory model and requests in flight
  // ==========================================================================

  typedef struct {
    logic        valid;
    logic        write;
    logic        air;
    logic        half;
    logic [10:0] pixel;
    logic [63:0] cal_word;
    logic [63:0] air_word;
  } request_t;

  logic [63:0] cal_model [PIXELS];
  logic [63:0] air_model [PIXELS];

  // index = edges since the request was sampled
  request_t dt_line   [LATENCY];
  request_t ga_line   [LATENCY];
  request_t host_line [LATENCY];

  function automatic request_t sample(logic req, logic write, logic air, logic half, logic [10:0] pixel);
    request_t request;
    request.valid    = req;
    request.write    = write;
    request.air      = air;
    request.half     = half;
    request.pixel    = pixel;
    request.cal_word = cal_model[pixel];
    request.air_word = air_model[pixel];
    return request;
  endfunction

  int cycle = 0;

  // Host writes take effect in the model when sampled. No read of the same
  // word is requested before the write's acknowledge.
  always @(posedge clk_i) begin
    cycle++;
    for (int age = LATENCY - 1; age > 0; age--) begin
      dt_line[age]   = dt_line[age-1];
      ga_line[age]   = ga_line[age-1];
      host_line[age] = host_line[age-1];
    end
    dt_line[0]   = sample(dt_req_i === 1'b1, 1'b0, 1'b0, 1'b0, dt_pixel_i);
    ga_line[0]   = sample(ga_req_i === 1'b1, 1'b0, 1'b0, 1'b0, ga_pixel_i);
    host_line[0] = sample(host_req_i === 1'b1, host_we_i, host_air_i, host_half_i, host_pixel_i);

    if (rst_n_i !== 1'b1) begin
      foreach (dt_line[age]) begin
        dt_line[age].valid   = 1'b0;
        ga_line[age].valid   = 1'b0;
        host_line[age].valid = 1'b0;
      end
    end else if (host_line[0].valid && host_line[0].write) begin
      for (int i = 0; i < 4; i++) begin
        if (host_wstrb_i[i]) begin
          if (host_air_i) air_model[host_pixel_i][32*host_half_i + 8*i +: 8] = host_wdata_i[8*i +: 8];
          else            cal_model[host_pixel_i][32*host_half_i + 8*i +: 8] = host_wdata_i[8*i +: 8];
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic        checking      = 1'b0;
  logic        gains_held    = 1'b0;
  logic [47:0] held_gain;
  logic [63:0] held_air;
  int          failures      = 0;
  string       first_failure = "";
  int          dt_reads      = 0;
  int          ga_reads      = 0;
  int          host_reads    = 0;
  int          host_writes   = 0;

  function automatic void fail(string message);
    if (failures == 0) first_failure = message;
    failures++;
    if (failures <= REPORT_LIMIT) $error("%s", message);
  endfunction

  function automatic void expect_bit(string name, logic actual, logic expected);
    if (actual !== expected) fail($sformatf("%s is %b, expected %b in cycle %0d", name, actual, expected, cycle));
  endfunction

  function automatic void expect_word(string name, logic [63:0] actual, logic [63:0] expected, logic [10:0] pixel);
    if (actual !== expected)
      fail($sformatf("%s of pixel %0d is %h, expected %h in cycle %0d", name, pixel, actual, expected, cycle));
  endfunction

  // One access a macro a cycle, on the edge after its request. The air read
  // follows the gains read by one cycle in the upper half of the macro.
  function automatic void check_macros();
    logic       men  [BANKS];
    logic       wen  [BANKS];
    logic [9:0] addr [BANKS];
    foreach (men[b]) begin
      men[b] = 1'b0;
      wen[b] = 1'b0;
      addr[b] = '0;
    end
    if (dt_line[0].valid) begin
      men[dt_line[0].pixel[10:9]]  = 1'b1;
      addr[dt_line[0].pixel[10:9]] = {1'b0, dt_line[0].pixel[8:0]};
    end
    if (ga_line[0].valid) begin
      men[ga_line[0].pixel[10:9]]  = 1'b1;
      addr[ga_line[0].pixel[10:9]] = {1'b0, ga_line[0].pixel[8:0]};
    end
    if (ga_line[1].valid) begin
      men[ga_line[1].pixel[10:9]]  = 1'b1;
      addr[ga_line[1].pixel[10:9]] = {1'b1, ga_line[1].pixel[8:0]};
    end
    if (host_line[0].valid) begin
      men[host_line[0].pixel[10:9]]  = 1'b1;
      wen[host_line[0].pixel[10:9]]  = host_line[0].write;
      addr[host_line[0].pixel[10:9]] = {host_line[0].air, host_line[0].pixel[8:0]};
    end
    for (int b = 0; b < BANKS; b++) begin
      expect_bit($sformatf("A_MEN of bank %0d", b), pin_men[b], men[b]);
      if (men[b] && pin_men[b] === 1'b1) begin
        expect_bit($sformatf("A_WEN of bank %0d", b), pin_wen[b], wen[b]);
        if (!wen[b]) expect_bit($sformatf("A_REN of bank %0d", b), pin_ren[b], 1'b1);
        if (pin_addr[b] !== addr[b])
          fail($sformatf("A_ADDR of bank %0d is %h, expected %h in cycle %0d", b, pin_addr[b], addr[b], cycle));
      end
    end
  endfunction

  function automatic void check_results();
    request_t dt   = dt_line[LATENCY-1];
    request_t ga   = ga_line[LATENCY-1];
    request_t host = host_line[LATENCY-1];

    // dead time
    expect_bit("dt_valid_o", dt_valid_o, dt.valid);
    if (dt.valid) begin
      dt_reads++;
      expect_word("dt_tau_o", 64'(dt_tau_o), 64'(dt.cal_word[9:0]), dt.pixel);
    end

    // Gains and air stay at the outputs until the next gains result, because
    // the lanes may issue later than ga_valid.
    expect_bit("ga_valid_o", ga_valid_o, ga.valid);
    if (ga.valid) begin
      ga_reads++;
      gains_held = 1'b1;
      held_gain  = ga.cal_word[63:16];
      held_air   = ga.air_word;
      expect_word("ga_gain_o", 64'(ga_gain_o), 64'(held_gain), ga.pixel);
      expect_word("ga_air_o in the ga_valid cycle", ga_air_o, held_air, ga.pixel);
    end else if (gains_held) begin
      if (ga_gain_o !== held_gain) fail($sformatf("ga_gain_o changed to %h from %h in cycle %0d", ga_gain_o, held_gain, cycle));
      if (ga_air_o !== held_air) fail($sformatf("ga_air_o changed to %h from %h in cycle %0d", ga_air_o, held_air, cycle));
    end

    // host
    expect_bit("host_ack_o", host_ack_o, host.valid);
    if (host.valid && host.write) host_writes++;
    if (host.valid && !host.write) begin
      host_reads++;
      expect_word(host.air ? "host read of AIR" : "host read of CAL", 64'(host_rdata_o),
                  64'(host.air ? host.air_word[32*host.half +: 32] : host.cal_word[32*host.half +: 32]), host.pixel);
    end
  endfunction

  always @(negedge clk_i) begin
    if (rst_n_i !== 1'b1) gains_held = 1'b0;
    if (checking) begin
      check_macros();
      check_results();
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change after the falling edge, while the clock gates' latches are
  // open, and are sampled on the next rising edge.
  task automatic next_cycle();
    @(negedge clk_i);
    #DRIVE_DELAY;
  endtask

  function automatic logic chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Pixels change in every cycle, so a request must be taken on its own edge
  function automatic void scramble_pixels();
    dt_pixel_i = dt_pixel_i ^ 11'($urandom_range(1, PIXELS - 1));
    ga_pixel_i = ga_pixel_i ^ 11'($urandom_range(1, PIXELS - 1));
  endfunction

  function automatic void scramble_host();
    host_we_i    = 1'($urandom);
    host_air_i   = 1'($urandom);
    host_pixel_i = 11'($urandom);
    host_half_i  = 1'($urandom);
    host_wdata_i = $urandom;
    host_wstrb_i = 4'($urandom);
  endfunction

  // The register bank holds the fields from request to acknowledge
  task automatic host_access(logic write, logic air, logic [10:0] pixel, logic half,
                             logic [31:0] data, logic [3:0] strobe);
    next_cycle();
    scramble_pixels();
    host_req_i   = 1'b1;
    host_we_i    = write;
    host_air_i   = air;
    host_pixel_i = pixel;
    host_half_i  = half;
    host_wdata_i = data;
    host_wstrb_i = strobe;
    repeat (LATENCY) begin
      next_cycle();
      scramble_pixels();
      host_req_i = 1'b0;
    end
    repeat ($urandom_range(2)) begin
      next_cycle();
      scramble_pixels();
      scramble_host();
    end
  endtask

  // dead time in phase 1, gains in phase 2
  task automatic pipeline_slot(logic force_reads);
    next_cycle();
    scramble_pixels();
    scramble_host();
    dt_req_i = 1'b0;
    ga_req_i = 1'b0;

    next_cycle();
    scramble_pixels();
    dt_req_i = force_reads | chance(REQUEST_PERCENT);

    next_cycle();
    scramble_pixels();
    dt_req_i = 1'b0;
    ga_req_i = force_reads | chance(REQUEST_PERCENT);
  endtask

  task automatic drain();
    repeat (2 * LATENCY) begin
      next_cycle();
      scramble_pixels();
      scramble_host();
      dt_req_i = 1'b0;
      ga_req_i = 1'b0;
    end
  endtask

  // random data, then random strobes over both halves
  logic [12:0] changed [$];

  task automatic host_load();
    for (int p = 0; p < PIXELS; p++) begin
      for (int word = 0; word < 4; word++) begin
        host_access(1'b1, word[1], 11'(p), word[0], $urandom, 4'hF);
      end
    end
  endtask

  task automatic host_strobes();
    logic [12:0] target;
    for (int i = 0; i < STROBE_WRITES; i++) begin
      target = 13'($urandom);
      changed.push_back(target);
      host_access(1'b1, target[12], target[10:0], target[11], $urandom, 4'($urandom));
    end
  endtask

  task automatic host_readback();
    logic [12:0] target;
    while (changed.size() > 0) begin
      target = changed.pop_front();
      host_access(1'b0, target[12], target[10:0], 1'b0, $urandom, 4'($urandom));
      host_access(1'b0, target[12], target[10:0], 1'b1, $urandom, 4'($urandom));
    end
    repeat (RANDOM_READS) begin
      target = 13'($urandom);
      host_access(1'b0, target[12], target[10:0], target[11], $urandom, 4'($urandom));
    end
  endtask

  // Reset for four cycles with no request in them. The slot before leaves
  // its reads in flight, and their results must not appear.
  task automatic core_reset();
    next_cycle();
    scramble_pixels();
    dt_req_i = 1'b0;
    ga_req_i = 1'b0;
    rst_n_i  = 1'b0;
    repeat (RESET_CYCLES - 1) begin
      next_cycle();
      scramble_pixels();
      scramble_host();
    end
  endtask

  initial begin : stimulus
    rst_n_i    = 1'b0;
    scan_en_i  = 1'b0;
    dt_req_i   = 1'b0;
    ga_req_i   = 1'b0;
    host_req_i = 1'b0;
    dt_pixel_i = '0;
    ga_pixel_i = '0;
    scramble_host();

    // The store's own assertions are off until the reset has reached its
    // synchronous registers.
    $assertoff(0, dut);
    repeat (RESET_CYCLES) next_cycle();
    checking = 1'b1;
    rst_n_i  = 1'b1;
    $asserton(0, dut);

    // load and first pass
    host_load();
    host_strobes();
    host_readback();
    drain();
    repeat (SLOTS) pipeline_slot(1'b0);
    drain();

    // strobes again, then reads after the pipeline's
    host_strobes();
    host_readback();
    drain();
    repeat (SLOTS) pipeline_slot(1'b0);

    // Reset in mid-traffic, then a dead-time request on the first edge after
    // it. The bench's grid restarts there in phase 1.
    pipeline_slot(1'b1);
    core_reset();
    next_cycle();
    scramble_pixels();
    rst_n_i  = 1'b1;
    dt_req_i = 1'b1;
    next_cycle();
    scramble_pixels();
    dt_req_i = 1'b0;
    ga_req_i = 1'b1;
    repeat (SLOTS / 4) pipeline_slot(1'b0);
    drain();

    // Reset while idle, then a host read on the first edge after it. The
    // memory keeps its words through both resets.
    core_reset();
    next_cycle();
    rst_n_i = 1'b1;
    host_req_i = 1'b1;
    host_we_i  = 1'b0;
    repeat (LATENCY) begin
      next_cycle();
      host_req_i = 1'b0;
    end
    host_strobes();
    host_readback();
    drain();

    checking = 1'b0;
    $display("Checked %0d dead-time reads, %0d gains and air reads, %0d host reads and %0d host writes",
             dt_reads, ga_reads, host_reads, host_writes);
    if (failures == 0 && dt_reads > 0 && ga_reads > 0 && host_reads > 0) begin
      $display("STORE TEST PASSED");
      $finish;
    end
    if (failures == 0) first_failure = "no reads checked";
    $display("STORE TEST FAILED: %0d failures, first: %s", failures, first_failure);
    $fatal(1);
  end

endmodule
