// ============================================================================
// host_rule_tb.sv
// Cal1k host rule at the edge of the busy flag
// ============================================================================

module host_rule_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam realtime HALF_PERIOD = 4.167ns;

  localparam int RESET_AXI_CYCLES = 16;
  localparam int AXI_TIMEOUT      = 400;
  localparam int IDLE_CYCLES      = 60;
  localparam int DRAIN_TIMEOUT    = 20000;
  localparam int REPORT_LIMIT     = 20;

  // The rule: no pipeline read in the cycle of a host request or the three
  // cycles after it
  localparam int RULE_CYCLES = 4;

  // launches before and after the cycle in which the busy flag fell
  localparam int SWEEP_BEFORE = 16;
  localparam int SWEEP_AFTER  = 6;

  // The register bank takes the flag a cycle late and registers the host
  // request after its decode, so the first host request that the flag allows
  // comes two cycles after the flag falls.
  localparam int FIRST_ALLOWED = 2;

  localparam logic [15:0] ADDR_CAL  = 16'h0000;
  localparam logic [15:0] ADDR_AIR  = 16'h4000;
  localparam logic [15:0] ADDR_CTRL = 16'h8004;

  localparam logic [31:0] CTRL_RUN   = 32'h0000_0001;
  localparam logic [31:0] CTRL_FLUSH = 32'h0000_0002;
  localparam logic [31:0] CTRL_STOP  = 32'h0000_0000;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int VIEW_PIXELS  = 2048;
  localparam int SHORT_PIXELS = 70;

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
  // Clocks
  // ==========================================================================

  // Both rising edges are made in one step, so that neither domain sees the
  // other's registers already updated.
  initial begin : clocks
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  // Inputs are driven and outputs read on the falling edge of clk just before
  // each rising edge of s_axi_aclk.
  task automatic axi_tick();
    @(negedge clk iff !s_axi_aclk);
  endtask

  // ==========================================================================
  // Failures
  // ==========================================================================

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) $error("%s", message);
  endfunction

  // ==========================================================================
  // Rule monitor
  // ==========================================================================

  // The store's own nets, sampled on the falling edge, so that each sample
  // is the value that the next rising edge takes.
  logic store_ready;
  logic host_request;
  logic pipeline_read;
  logic busy;

  assign store_ready   = dut.u_cal.rst_n_i === 1'b1;
  assign host_request  = dut.u_cal.host_req_i === 1'b1;
  assign pipeline_read = dut.u_cal.dt_req_i === 1'b1
                       || dut.u_cal.ga_req_i === 1'b1
                       || dut.u_cal.air_req_q === 1'b1;
  assign busy          = dut.pipeline_busy !== 1'b0;

  int cycle           = 0;
  int last_host       = -1000;
  int last_read       = -1000;
  int last_busy       = -1000;
  int host_count      = 0;
  int read_count      = 0;
  int host_then_read  = 1000;
  int read_then_host  = 1000;

  always @(negedge clk) begin
    if (!store_ready) begin
      cycle     <= 0;
      last_host <= -1000;
      last_read <= -1000;
      last_busy <= -1000;
    end else begin
      cycle <= cycle + 1;

      if (busy) begin
        last_busy <= cycle;
      end

      if (host_request) begin
        host_count++;
        last_host <= cycle;
        if (cycle - last_read < read_then_host) read_then_host = cycle - last_read;
      end

      if (pipeline_read) begin
        read_count++;
        last_read <= cycle;
        if (host_request || cycle - last_host < RULE_CYCLES)
          fail($sformatf("pipeline read at cycle %0d, host request at cycle %0d",
                         cycle, host_request ? cycle : last_host));
        if (cycle - last_host < host_then_read) host_then_read = cycle - last_host;
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    axi_tick();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) begin
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%04h not accepted", address));
        break;
      end
      axi_tick();
    end
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    while (s_axi_bvalid !== 1'b1) begin
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%04h got no response", address));
        break;
      end
      axi_tick();
    end
    response = s_axi_bresp;
    axi_tick();
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    axi_tick();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    while (s_axi_arready !== 1'b1) begin
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%04h not accepted", address));
        break;
      end
      axi_tick();
    end
    axi_tick();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%04h got no response", address));
        break;
      end
      axi_tick();
    end
    data     = s_axi_rdata;
    response = s_axi_rresp;
    axi_tick();
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    logic [1:0] response;
    axi_write(ADDR_CTRL, value, response);
    if (response !== OKAY) fail($sformatf("CTRL write of %h gave response %b", value, response));
  endtask

  // A calibration access: even launches read CAL, odd ones write AIR
  task automatic cal_access(input int launch, output logic [1:0] response);
    logic [31:0] data;
    if (launch % 2 == 0) begin
      axi_read(ADDR_CAL + 16'(8 * (launch % 64)), data, response);
    end else begin
      axi_write(ADDR_AIR + 16'(8 * (launch % 64)), 32'(launch), response);
    end
  endtask

  // ==========================================================================
  // Counts stream
  // ==========================================================================

  // Beats in raster order, view-start flag on the first, valid held high
  task automatic send_beats(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      cnt_valid = 1'b1;
      cnt_sof   = i == 0;
      cnt_data  = {4{12'(i)}};
      @(posedge clk);
      while (cnt_ready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    cnt_valid = 1'b0;
    cnt_sof   = 1'b0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Both resets, the core's released a clock cycle later when shift is 1, so
  // that both alignments of the two clocks are seen.
  task automatic reset_design(input int shift);
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    cnt_valid     = 1'b0;
    cnt_sof       = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    $assertoff(0, dut);
    repeat (RESET_AXI_CYCLES) axi_tick();
    s_axi_aresetn = 1'b1;
    repeat (shift) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    $asserton(0, dut);
    repeat (4) axi_tick();
  endtask

  // One view that ends with RUN at 0: a short view ended by FLUSH, or a full
  // view with RUN cleared while its beats still arrive. The first beat comes
  // delay cycles after RUN is set. Returns when the last beat has been taken.
  task automatic run_view(input bit full, input int delay);
    write_ctrl(CTRL_RUN);
    repeat (delay) @(negedge clk);
    if (full) begin
      fork
        send_beats(VIEW_PIXELS);
        begin
          repeat (300) @(negedge clk);
          write_ctrl(CTRL_STOP);
        end
      join
    end else begin
      send_beats(SHORT_PIXELS);
      write_ctrl(CTRL_FLUSH);
    end
  endtask

  // The cycle in which the busy flag falls for the last time after the view
  task automatic busy_fall(input bit full, input int shift, input int delay, output int fall);
    reset_design(shift);
    run_view(full, delay);
    for (int waited = 0; busy; waited++) begin
      if (waited > DRAIN_TIMEOUT) begin
        fail("the busy flag stayed high after the view");
        break;
      end
      @(negedge clk);
    end
    repeat (IDLE_CYCLES) @(negedge clk);
    fall = last_busy + 1;
  endtask

  // One replay: the same view, then a calibration access launched at cycle
  // launch and, at once after it, RUN set with a beat waiting. Returns the
  // access's response and the cycle of its host request, if it made one.
  task automatic replay(input bit full, input int shift, input int delay, input int launch,
                        output logic [1:0] response, output int host_cycle);
    int hosts_before;
    reset_design(shift);
    run_view(full, delay);
    while (cycle < launch) @(negedge clk);
    hosts_before = host_count;
    cal_access(launch, response);
    host_cycle = host_count != hosts_before ? last_host : -1;

    if (response == OKAY) begin
      fork
        send_beats(1);
        write_ctrl(CTRL_RUN);
      join
      repeat (20) @(negedge clk);
      write_ctrl(CTRL_FLUSH);
      repeat (IDLE_CYCLES) @(negedge clk);
    end
  endtask

  // Sweep of the launch cycle across the fall of the busy flag. The first
  // access accepted must be refused one launch earlier, so that it was
  // accepted in the first cycle that the flag and RUN allow.
  task automatic sweep(input bit full, input int shift, input int delay, inout int closest);
    int         fall;
    int         first_launch = -1;
    int         first_host   = -1;
    logic [1:0] response;
    logic [1:0] previous     = 2'bxx;
    int         host_cycle;

    busy_fall(full, shift, delay, fall);

    for (int launch = fall - SWEEP_BEFORE; launch <= fall + SWEEP_AFTER; launch++) begin
      replay(full, shift, delay, launch, response, host_cycle);
      if (response !== OKAY && response !== SLVERR)
        fail($sformatf("access launched at cycle %0d gave response %b", launch, response));
      if (response === OKAY && host_cycle < 0)
        fail($sformatf("access launched at cycle %0d was accepted with no host request", launch));
      if (response === OKAY && first_launch < 0) begin
        first_launch = launch;
        first_host   = host_cycle;
        if (previous !== SLVERR)
          fail($sformatf("first accepted access (launch %0d) had no refused launch before it", launch));
      end
      previous = response;
    end

    if (first_launch < 0) begin
      fail($sformatf("%s view, shift %0d, delay %0d: no access accepted up to %0d cycles after the busy flag fell",
                     full ? "full" : "short", shift, delay, SWEEP_AFTER));
    end else begin
      $display("%s view, shift %0d, delay %0d: busy flag fell in cycle %0d, first access accepted at launch %0d, host request in cycle %0d",
               full ? "Full" : "Short", shift, delay, fall, first_launch, first_host);
      if (first_host - fall < closest) closest = first_host - fall;
    end
  endtask

  // A view of row 0 left open with RUN at 0, whose beats still arrive, far
  // enough apart that the pipeline empties between them. They yield no
  // result, so only the input unit's part of the busy flag covers their
  // dead-time reads. Every calibration access meanwhile must be refused.
  task automatic open_row_zero();
    logic [1:0] response;
    int         accesses = 0;
    bit         beats_done = 1'b0;
    reset_design(0);
    write_ctrl(CTRL_RUN);
    send_beats(1);
    write_ctrl(CTRL_STOP);
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          repeat (30 + 7 * (i % 5)) @(negedge clk);
          cnt_valid = 1'b1;
          cnt_sof   = 1'b0;
          cnt_data  = '0;
          @(posedge clk);
          while (cnt_ready !== 1'b1) @(posedge clk);
          @(negedge clk);
          cnt_valid = 1'b0;
        end
        beats_done = 1'b1;
      end
      while (!beats_done) begin
        cal_access(accesses, response);
        if (response !== SLVERR)
          fail($sformatf("access %0d during an open view gave response %b", accesses, response));
        accesses++;
      end
    join
    write_ctrl(CTRL_FLUSH);
    while (busy) @(negedge clk);
    $display("Open view of row 0: %0d calibration accesses refused", accesses);
  endtask

  // Zero dead time, gains and air logs for every pixel, so that no unknown
  // word from the macros reaches the lanes. The macros keep them through
  // the resets of the replays.
  task automatic load_calibration();
    logic [1:0] response;
    for (int pixel = 0; pixel < VIEW_PIXELS; pixel++) begin
      for (int word = 0; word < 4; word++) begin
        axi_write((word < 2 ? ADDR_CAL : ADDR_AIR) + 16'(8 * pixel + 4 * (word % 2)), '0, response);
        if (response !== OKAY) fail($sformatf("calibration write of pixel %0d gave response %b", pixel, response));
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : stimulus
    cnt_data      = '0;
    li_ready      = 1'b1;
    s_axi_awaddr  = '0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    reset_design(0);
    load_calibration();
    open_row_zero();

    // Each kind of view must bring an accepted host request to the first
    // cycle that the flag allows in one of its alignments.
    for (int full = 0; full < 2; full++) begin
      int closest;
      closest = 1000;
      for (int shift = 0; shift < 2; shift++) begin
        for (int delay = 0; delay < 3; delay++) begin
          sweep(full[0], shift, delay, closest);
        end
      end
      if (closest != FIRST_ALLOWED)
        fail($sformatf("%s views: the earliest accepted host request came %0d cycles after the busy flag fell, not %0d",
                       full ? "full" : "short", closest, FIRST_ALLOWED));
    end

    if (host_count == 0 || read_count == 0)
      fail($sformatf("%0d host requests and %0d pipeline reads seen", host_count, read_count));

    $display("Closest pipeline read after a host request: %0d cycles", host_then_read);
    $display("Closest host request after a pipeline read: %0d cycles", read_then_host);
    if (failures == 0)
      $display("HOST RULE TEST PASSED: %0d host requests, %0d pipeline reads", host_count, read_count);
    else
      $error("HOST RULE TEST FAILED: %0d failures", failures);
    $finish;
  end

endmodule
