// ============================================================================
// pcp_top.sv (eco120m revision)
// Top level with the bad-pixel flag to the lanes and STATUS.BAD
// ============================================================================

module pcp_top #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // counts stream
  input  logic        cnt_valid,
  output logic        cnt_ready,
  input  logic        cnt_sof,
  input  logic [47:0] cnt_data,

  // line-integral stream
  output logic        li_valid,
  input  logic        li_ready,
  output logic        li_sof,
  output logic [63:0] li_data,

  // AXI4-Lite slave
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Result FIFO depth
  // ==========================================================================

  // Cycles from the slot start S, as built:
  //   S + 1    dead-time read issued (phase 1)
  //   S + 5    tau ready, pixel enters the pile-up engine (read latency 4)
  //   S + 18   corrected counts leave the engine (latency 13)
  //   S + 20   gains read issued, first phase after S + 18 that is not 1
  //   S + 23   centre, edge and corner sums ready (window pipeline 5)
  //   S + 24   gains ready (read latency 4), first bins issued to the lanes
  //   S + 25   last bins issued (two groups with 2 or 3 lanes)
  //   S + 30   last bins leave the lanes (latency 5), result written
  //   S + 31   li_valid
  // With li_ready high the credit returns at S + 31 and serves the slot
  // starting at S + 33, so the slots S, S + 3, .. S + 30 hold credits at
  // once: D = ceil((31 + 1) / 3) = 11. With four lanes the result is one
  // cycle earlier and the depth is the same.
  localparam int RESULT_DEPTH = 11;
  localparam int DT_PHASE     = 1;
  localparam int COUNT_W      = $clog2(RESULT_DEPTH + 1);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic axi_rst_n;

  pcp_reset_sync u_rst_core (
    .clk_i       (clk),
    .rst_n_i     (rst_n),
    .scan_mode_i (scan_mode),
    .rst_n_o     (core_rst_n)
  );

  pcp_reset_sync u_rst_axi (
    .clk_i       (s_axi_aclk),
    .rst_n_i     (s_axi_aresetn),
    .scan_mode_i (scan_mode),
    .rst_n_o     (axi_rst_n)
  );

  // ==========================================================================
  // Slot grid and input
  // ==========================================================================

  logic        step_beat;
  logic        step_drain;
  logic        step_yield;
  logic        fill;
  logic        credit_wait;
  logic        credit_return;
  logic [1:0]  phase;
  logic [1:0]  ctx;
  logic        slot_busy;

  logic        run;
  logic        flush;
  logic        dt_req;
  logic [10:0] dt_pixel;
  logic        dt_valid;
  logic [9:0]  dt_tau;
  logic        pu_valid;
  logic [1:0]  pu_ctx;
  logic [47:0] pu_counts;
  logic [4:0]  pu_tag;
  logic        view_start;
  logic        frame_err;
  logic        short_view;
  logic        view_open;
  logic        input_busy;

  pcp_slot #(
    .CREDITS (RESULT_DEPTH)
  ) u_slot (
    .clk_i           (clk),
    .rst_n_i         (core_rst_n),
    .step_beat_i     (step_beat),
    .step_drain_i    (step_drain),
    .step_yield_i    (step_yield),
    .credit_return_i (credit_return),
    .fill_o          (fill),
    .credit_wait_o   (credit_wait),
    .phase_o         (phase),
    .ctx_o           (ctx),
    .busy_o          (slot_busy)
  );

  pcp_input u_input (
    .clk_i        (clk),
    .rst_n_i      (core_rst_n),
    .cnt_valid_i  (cnt_valid),
    .cnt_ready_o  (cnt_ready),
    .cnt_sof_i    (cnt_sof),
    .cnt_data_i   (cnt_data),
    .run_i        (run),
    .flush_i      (flush),
    .fill_i       (fill),
    .ctx_i        (ctx),
    .step_beat_o  (step_beat),
    .step_drain_o (step_drain),
    .step_yield_o (step_yield),
    .dt_req_o     (dt_req),
    .dt_pixel_o   (dt_pixel),
    .dt_valid_i   (dt_valid),
    .pu_valid_o   (pu_valid),
    .pu_ctx_o     (pu_ctx),
    .pu_counts_o  (pu_counts),
    .pu_tag_o     (pu_tag),
    .view_start_o (view_start),
    .frame_err_o  (frame_err),
    .short_view_o (short_view),
    .open_o       (view_open),
    .busy_o       (input_busy)
  );

  // ==========================================================================
  // Calibration store
  // ==========================================================================

  logic        ga_req;
  logic [10:0] ga_pixel;
  logic        ga_valid;
  logic [47:0] ga_gain;
  logic        ga_bad;
  logic [63:0] ga_air;

  logic        host_req;
  logic        host_we;
  logic        host_air;
  logic [10:0] host_pixel;
  logic        host_half;
  logic [31:0] host_wdata;
  logic [3:0]  host_wstrb;
  logic        host_ack;
  logic [31:0] host_rdata;

  pcp_cal u_cal (
    .clk_i        (clk),
    .rst_n_i      (core_rst_n),
    .scan_en_i    (scan_en),
    .dt_req_i     (dt_req),
    .dt_pixel_i   (dt_pixel),
    .dt_valid_o   (dt_valid),
    .dt_tau_o     (dt_tau),
    .ga_req_i     (ga_req),
    .ga_pixel_i   (ga_pixel),
    .ga_valid_o   (ga_valid),
    .ga_gain_o    (ga_gain),
    .ga_bad_o     (ga_bad),
    .ga_air_o     (ga_air),
    .host_req_i   (host_req),
    .host_we_i    (host_we),
    .host_air_i   (host_air),
    .host_pixel_i (host_pixel),
    .host_half_i  (host_half),
    .host_wdata_i (host_wdata),
    .host_wstrb_i (host_wstrb),
    .host_ack_o   (host_ack),
    .host_rdata_o (host_rdata)
  );

  // ==========================================================================
  // Pile-up engine and window
  // ==========================================================================

  logic        step_valid;
  logic [55:0] step_corr;
  logic [4:0]  step_tag;
  logic        psat;
  logic        pileup_busy;

  pcp_pileup #(
    .TAG_W (5)
  ) u_pileup (
    .clk       (clk),
    .rst_n_i   (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (pu_valid),
    .in_ctx    (pu_ctx),
    .in_counts (pu_counts),
    .in_tau    (dt_tau),
    .in_tag    (pu_tag),
    .out_valid (step_valid),
    .out_corr  (step_corr),
    .out_tag   (step_tag),
    .psat      (psat),
    .busy      (pileup_busy)
  );

  logic [LANES-1:0]     lane_in_valid;
  logic [55:0]          lane_c;
  logic [63:0]          lane_e;
  logic [63:0]          lane_k;
  logic [LANES*144-1:0] lane_coef;
  logic [LANES*12-1:0]  lane_gain;
  logic [LANES*16-1:0]  lane_air;
  logic [2:0]           lane_in_tag;
  logic [575:0]         coef;

  pcp_window #(
    .LANES    (LANES),
    .DT_PHASE (DT_PHASE)
  ) u_window (
    .clk_i        (clk),
    .rst_n_i      (core_rst_n),
    .scan_en_i    (scan_en),
    .phase_i      (phase),
    .step_valid_i (step_valid),
    .step_tag_i   (step_tag),
    .step_corr_i  (step_corr),
    .ga_req_o     (ga_req),
    .ga_pixel_o   (ga_pixel),
    .ga_valid_i   (ga_valid),
    .ga_gain_i    (ga_gain),
    .ga_air_i     (ga_air),
    .coef_i       (coef),
    .lane_valid_o (lane_in_valid),
    .lane_c_o     (lane_c),
    .lane_e_o     (lane_e),
    .lane_k_o     (lane_k),
    .lane_coef_o  (lane_coef),
    .lane_gain_o  (lane_gain),
    .lane_air_o   (lane_air),
    .lane_tag_o   (lane_in_tag)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]    lane_out_valid;
  logic [LANES*16-1:0] lane_li;
  logic [LANES-1:0]    lane_lsat;
  logic [LANES-1:0]    lane_bad;
  logic [2:0]          lane_out_tag [LANES];
  logic [LANES-1:0]    lane_busy;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    pcp_lane #(
      .TAG_W (3)
    ) u_lane (
      .clk       (clk),
      .rst_n_i   (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (lane_in_valid[i]),
      .in_c      (lane_c),
      .in_e      (lane_e),
      .in_k      (lane_k),
      .in_coef   (lane_coef[144*i +: 144]),
      .in_gain   (lane_gain[12*i +: 12]),
      .in_bad    (ga_bad),
      .in_air    (lane_air[16*i +: 16]),
      .in_tag    (lane_in_tag),
      .out_valid (lane_out_valid[i]),
      .out_li    (lane_li[16*i +: 16]),
      .out_lsat  (lane_lsat[i]),
      .out_bad   (lane_bad[i]),
      .out_tag   (lane_out_tag[i]),
      .busy      (lane_busy[i])
    );
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  logic               view_done;
  logic [2:0]         lsat_count;
  logic [COUNT_W-1:0] result_count;
  logic               output_busy;

  pcp_output #(
    .LANES (LANES),
    .DEPTH (RESULT_DEPTH)
  ) u_output (
    .clk_i           (clk),
    .rst_n_i         (core_rst_n),
    .scan_en_i       (scan_en),
    .lane_valid_i    (lane_out_valid),
    .lane_li_i       (lane_li),
    .lane_lsat_i     (lane_lsat),
    .lane_tag_i      (lane_out_tag[0]),
    .li_valid_o      (li_valid),
    .li_ready_i      (li_ready),
    .li_sof_o        (li_sof),
    .li_data_o       (li_data),
    .credit_return_o (credit_return),
    .view_done_o     (view_done),
    .lsat_count_o    (lsat_count),
    .count_o         (result_count),
    .busy_o          (output_busy)
  );

  // ==========================================================================
  // Register bank and AXI4-Lite front end
  // ==========================================================================

  logic        pipeline_busy;
  logic        req;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [1:0]  ack_resp;
  logic [31:0] ack_rdata;
  logic        regs_irq;

  // Credits in use cover every result from its slot start until it is taken
  // on li. The units' own flags cover the steps that yield none.
  assign pipeline_busy = input_busy | slot_busy | pileup_busy | (|lane_busy) | output_busy;

  pcp_regs u_regs (
    .clk_i        (clk),
    .rst_n_i      (core_rst_n),
    .scan_en_i    (scan_en),
    .req_i        (req),
    .req_write_i  (req_write),
    .req_addr_i   (req_addr),
    .req_wdata_i  (req_wdata),
    .req_wstrb_i  (req_wstrb),
    .ack_o        (ack),
    .ack_resp_o   (ack_resp),
    .ack_rdata_o  (ack_rdata),
    .irq_o        (regs_irq),
    .view_start_i (view_start),
    .frame_err_i  (frame_err),
    .short_view_i (short_view),
    .psat_i       (psat),
    .lsat_count_i (lsat_count),
    .bad_i        (lane_out_valid[0] & lane_bad[0]),
    .view_done_i  (view_done),
    .busy_i       (pipeline_busy),
    .open_i       (view_open),
    .run_o        (run),
    .flush_o      (flush),
    .coef_o       (coef),
    .host_req_o   (host_req),
    .host_we_o    (host_we),
    .host_air_o   (host_air),
    .host_pixel_o (host_pixel),
    .host_half_o  (host_half),
    .host_wdata_o (host_wdata),
    .host_wstrb_o (host_wstrb),
    .host_ack_i   (host_ack),
    .host_rdata_i (host_rdata)
  );

  pcp_axi u_axi (
    .s_axi_aclk    (s_axi_aclk),
    .rst_n_i       (axi_rst_n),
    .clk_rst_n_i   (core_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req_o         (req),
    .req_write_o   (req_write),
    .req_addr_o    (req_addr),
    .req_wdata_o   (req_wdata),
    .req_wstrb_o   (req_wstrb),
    .ack_i         (ack),
    .ack_resp_i    (ack_resp),
    .ack_rdata_i   (ack_rdata),
    .irq_i         (regs_irq),
    .irq_o         (irq)
  );

  // The scan chains are stitched by the flow, which rewires these outputs.
  assign scan_out = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // With the FIFO empty every credit in use belongs to a result still in
  // the pipeline, so a step that then waits for a credit shows a FIFO too
  // shallow for the latency.
  result_depth : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    credit_wait |-> result_count != '0);

  lane_tags_agree : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    lane_out_valid[LANES-1] |-> lane_out_tag[LANES-1] == lane_out_tag[0]);

endmodule
