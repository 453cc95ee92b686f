// ============================================================================
// xcheck_tb.sv
// No unknown control output after reset
// ============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam realtime HALF_PERIOD = 4.348ns;

  localparam int RESET_AXI_CYCLES = 16;
  localparam int RUN_CYCLES   = 400;
  localparam int AXI_TIMEOUT  = 200;
  localparam int REPORT_LIMIT = 20;

  localparam logic [15:0] ADDR_CAL    = 16'h0000;
  localparam logic [15:0] ADDR_ID     = 16'h8000;
  localparam logic [15:0] ADDR_CTRL   = 16'h8004;
  localparam logic [15:0] ADDR_STATUS = 16'h8008;
  localparam logic [15:0] ADDR_IRQ_EN = 16'h800C;
  localparam logic [15:0] ADDR_COEF   = 16'h8100;

  localparam logic [31:0] ID_VALUE   = 32'h5043_5001;
  localparam logic [31:0] COEF_UNITY = 32'h0000_0400;
  localparam logic [31:0] IRQ_ENABLE = 32'h0000_0F00;

  localparam logic [1:0] OKAY = 2'b00;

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
  // Checks
  // ==========================================================================

  logic checking = 1'b0;
  int   samples  = 0;
  int   unknowns = 0;
  int   failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) $error("%s", message);
  endfunction

  function automatic void check_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      fail($sformatf("%s is %0b at %0t", name, value, $realtime));
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      check_known("cnt_ready", cnt_ready);
      check_known("li_valid", li_valid);
      check_known("li_sof", li_sof);
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_rvalid", s_axi_rvalid);
      check_known("irq", irq);
      if (s_axi_bvalid === 1'b1) check_known("s_axi_bresp", s_axi_bresp);
      if (s_axi_rvalid === 1'b1) check_known("s_axi_rresp", s_axi_rresp);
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

  // Register reads must also return their documented values
  task automatic read_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== OKAY || data !== expected)
      fail($sformatf("read of 0x%04h gave %h, response %b; expected %h, OKAY", address, data, response, expected));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : stimulus
    logic [31:0] data;
    logic [1:0]  response;

    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    cnt_valid     = 1'b0;
    cnt_sof       = 1'b0;
    cnt_data      = '0;
    li_ready      = 1'b1;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    // Both resets held, then released together. The design's own assertions
    // are off until then, because the synchronized resets are unknown until
    // two clock edges have passed and would not disable them.
    $assertoff(0, dut);
    repeat (RESET_AXI_CYCLES) axi_tick();
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    checking      = 1'b1;
    $asserton(0, dut);

    repeat (20) axi_tick();
    read_register(ADDR_ID, ID_VALUE);
    read_register(ADDR_CTRL, '0);
    read_register(ADDR_COEF, COEF_UNITY);
    axi_write(ADDR_IRQ_EN, IRQ_ENABLE, response);
    if (response !== OKAY) fail($sformatf("write of IRQ_EN gave response %b", response));
    read_register(ADDR_IRQ_EN, IRQ_ENABLE);
    read_register(ADDR_STATUS, '0);

    // The SRAM contents are unknown from power-up, so only the response counts
    axi_read(ADDR_CAL, data, response);
    if (response !== OKAY) fail($sformatf("read of CAL word 0 gave response %b", response));

    while (samples < RUN_CYCLES) @(negedge clk);
    checking = 1'b0;

    if (failures == 0)
      $display("No unknown control output in %0d cycles after reset", samples);
    else
      $error("%0d failures, %0d unknown samples in %0d cycles after reset", failures, unknowns, samples);
    $finish;
  end

endmodule
