// ============================================================================
// host_rule.sv
// Host access rule of the cal1k store, formal harness
// ============================================================================

module host_rule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_aresetn,

  input  logic        cnt_valid,
  input  logic        cnt_sof,
  input  logic [47:0] cnt_data,
  input  logic        li_ready,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_rready
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // clk_axi rises with every second edge of clk, through a gate that the
  // clock-gate pass turns into an enable
  logic axi_edge_q = 1'b0;
  logic s_axi_aclk;

  always_ff @(posedge clk) begin
    axi_edge_q <= ~axi_edge_q;
  end

  sg13g2_slgcp_1 u_axi_clock (
    .GATE (axi_edge_q),
    .SCE  (1'b0),
    .CLK  (clk),
    .GCLK (s_axi_aclk)
  );

  // Both resets are held for the first three cycles, so that the core's
  // synchronizer has taken them, and are free afterwards.
  logic [1:0] start_q = 2'd0;

  always_ff @(posedge clk) begin
    if (start_q != 2'd3) begin
      start_q <= start_q + 2'd1;
    end
  end

  always_comb begin
    if (start_q != 2'd3) begin
      assume (!rst_n && !s_axi_aresetn);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // The probe ports are added to pcp_top by the job's script before this
  // file is read. They carry the store's own nets (u_cal): its reset, the
  // host request, and the dead-time, gains and air requests.
  logic        store_rst_n;
  logic        host_req;
  logic        dt_req;
  logic        ga_req;
  logic        air_req;

  pcp_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cnt_valid         (cnt_valid),
    .cnt_ready         (),
    .cnt_sof           (cnt_sof),
    .cnt_data          (cnt_data),
    .li_valid          (),
    .li_ready          (li_ready),
    .li_sof            (),
    .li_data           (),
    .s_axi_aclk        (s_axi_aclk),
    .s_axi_aresetn     (s_axi_aresetn),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (),
    .s_axi_bresp       (),
    .s_axi_bvalid      (),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (),
    .s_axi_rdata       (),
    .s_axi_rresp       (),
    .s_axi_rvalid      (),
    .s_axi_rready      (s_axi_rready),
    .irq               (),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (),
    .probe_store_rst_n (store_rst_n),
    .probe_host_req    (host_req),
    .probe_dt_req      (dt_req),
    .probe_ga_req      (ga_req),
    .probe_air_req     (air_req)
  );

  // ==========================================================================
  // Rule
  // ==========================================================================

  // host requests of the three cycles before
  logic [2:0] host_history_q = 3'd0;
  logic       pipeline_read;
  logic       host_near;

  always_ff @(posedge clk) begin
    if (!store_rst_n) begin
      host_history_q <= 3'd0;
    end else begin
      host_history_q <= {host_history_q[1:0], host_req};
    end
  end

  assign pipeline_read = dt_req | ga_req | air_req;
  assign host_near     = host_req | (|host_history_q);

  always_comb begin
    if (store_rst_n && start_q == 2'd3) begin
      assert (!(pipeline_read && host_near));
    end
  end

endmodule
