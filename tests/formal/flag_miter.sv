// ============================================================================
// flag_miter.sv
// Revision RTL against one flag mutant, port by port
// ============================================================================

module flag_miter (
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
  input  logic        s_axi_rready,
  input  logic [7:0]  scan_in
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

  // Both resets are held for the first four cycles, so that both
  // synchronizers have taken them, and are free afterwards.
  logic [2:0] start_q = 3'd0;

  always_ff @(posedge clk) begin
    if (start_q != 3'd4) begin
      start_q <= start_q + 3'd1;
    end
  end

  always_comb begin
    if (start_q != 3'd4) begin
      assume (!rst_n && !s_axi_aresetn);
    end
  end

  // ==========================================================================
  // Designs
  // ==========================================================================

  logic        cnt_ready_revision;
  logic        cnt_ready_mutant;
  logic        li_valid_revision;
  logic        li_valid_mutant;
  logic        li_sof_revision;
  logic        li_sof_mutant;
  logic [63:0] li_data_revision;
  logic [63:0] li_data_mutant;
  logic        s_axi_awready_revision;
  logic        s_axi_awready_mutant;
  logic        s_axi_wready_revision;
  logic        s_axi_wready_mutant;
  logic [1:0]  s_axi_bresp_revision;
  logic [1:0]  s_axi_bresp_mutant;
  logic        s_axi_bvalid_revision;
  logic        s_axi_bvalid_mutant;
  logic        s_axi_arready_revision;
  logic        s_axi_arready_mutant;
  logic [31:0] s_axi_rdata_revision;
  logic [31:0] s_axi_rdata_mutant;
  logic [1:0]  s_axi_rresp_revision;
  logic [1:0]  s_axi_rresp_mutant;
  logic        s_axi_rvalid_revision;
  logic        s_axi_rvalid_mutant;
  logic        irq_revision;
  logic        irq_mutant;
  logic [7:0]  scan_out_revision;
  logic [7:0]  scan_out_mutant;

  pcp_top u_revision (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .cnt_valid     (cnt_valid),
    .cnt_sof       (cnt_sof),
    .cnt_data      (cnt_data),
    .li_ready      (li_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_in       (scan_in),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .cnt_ready     (cnt_ready_revision),
    .li_valid      (li_valid_revision),
    .li_sof        (li_sof_revision),
    .li_data       (li_data_revision),
    .s_axi_awready (s_axi_awready_revision),
    .s_axi_wready  (s_axi_wready_revision),
    .s_axi_bresp   (s_axi_bresp_revision),
    .s_axi_bvalid  (s_axi_bvalid_revision),
    .s_axi_arready (s_axi_arready_revision),
    .s_axi_rdata   (s_axi_rdata_revision),
    .s_axi_rresp   (s_axi_rresp_revision),
    .s_axi_rvalid  (s_axi_rvalid_revision),
    .irq           (irq_revision),
    .scan_out      (scan_out_revision)
  );

  pcp_top_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .cnt_valid     (cnt_valid),
    .cnt_sof       (cnt_sof),
    .cnt_data      (cnt_data),
    .li_ready      (li_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_in       (scan_in),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .cnt_ready     (cnt_ready_mutant),
    .li_valid      (li_valid_mutant),
    .li_sof        (li_sof_mutant),
    .li_data       (li_data_mutant),
    .s_axi_awready (s_axi_awready_mutant),
    .s_axi_wready  (s_axi_wready_mutant),
    .s_axi_bresp   (s_axi_bresp_mutant),
    .s_axi_bvalid  (s_axi_bvalid_mutant),
    .s_axi_arready (s_axi_arready_mutant),
    .s_axi_rdata   (s_axi_rdata_mutant),
    .s_axi_rresp   (s_axi_rresp_mutant),
    .s_axi_rvalid  (s_axi_rvalid_mutant),
    .irq           (irq_mutant),
    .scan_out      (scan_out_mutant)
  );

`ifdef FLAG_BOUNDED
  // Bounded search only: after the reset the stream and the host are held to
  // one run, with a start flag on the first beat alone, so that the control
  // is fixed and the search spends its depth on the pipeline. The first
  // result leaves about 250 cycles after the reset, behind the window's first
  // row. A difference found so is one of the free miter as well.
  logic first_beat_q = 1'b1;

  always_ff @(posedge clk) begin
    if (cnt_valid && cnt_ready_revision) begin
      first_beat_q <= 1'b0;
    end
  end

  always_comb begin
    assume (s_axi_awaddr == 16'h8004);
    assume (s_axi_wdata == 32'h0000_0001);
    assume (s_axi_wstrb == 4'hF);
    assume (s_axi_araddr == 16'h8004);
    assume (!s_axi_arvalid);
    assume (s_axi_bready && s_axi_rready && li_ready);
    assume (cnt_sof == first_beat_q);
    if (start_q == 3'd4) begin
      assume (rst_n && s_axi_aresetn && cnt_valid && s_axi_awvalid && s_axi_wvalid);
    end
  end
`endif

  // ==========================================================================
  // Ports
  // ==========================================================================

  // every output in every cycle, from the first
  always_comb begin
    assert (cnt_ready_revision == cnt_ready_mutant);
    assert (li_valid_revision == li_valid_mutant);
    assert (li_sof_revision == li_sof_mutant);
    assert (li_data_revision == li_data_mutant);
    assert (s_axi_awready_revision == s_axi_awready_mutant);
    assert (s_axi_wready_revision == s_axi_wready_mutant);
    assert (s_axi_bresp_revision == s_axi_bresp_mutant);
    assert (s_axi_bvalid_revision == s_axi_bvalid_mutant);
    assert (s_axi_arready_revision == s_axi_arready_mutant);
    assert (s_axi_rdata_revision == s_axi_rdata_mutant);
    assert (s_axi_rresp_revision == s_axi_rresp_mutant);
    assert (s_axi_rvalid_revision == s_axi_rvalid_mutant);
    assert (irq_revision == irq_mutant);
    assert (scan_out_revision == scan_out_mutant);
  end

endmodule
