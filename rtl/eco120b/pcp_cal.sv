// ============================================================================
// pcp_cal.sv (eco120b revision)
// Calibration store with the bad-pixel flag of the CAL word
// ============================================================================

module pcp_cal (
  input  logic        clk_i,
  input  logic        rst_n_i,
  input  logic        scan_en_i,

  input  logic        dt_req_i,
  input  logic [10:0] dt_pixel_i,
  output logic        dt_valid_o,
  output logic [9:0]  dt_tau_o,

  input  logic        ga_req_i,
  input  logic [10:0] ga_pixel_i,
  output logic        ga_valid_o,
  output logic [47:0] ga_gain_o,
  output logic        ga_bad_o,
  output logic [63:0] ga_air_o,

  input  logic        host_req_i,
  input  logic        host_we_i,
  input  logic        host_air_i,
  input  logic [10:0] host_pixel_i,
  input  logic        host_half_i,
  input  logic [31:0] host_wdata_i,
  input  logic [3:0]  host_wstrb_i,
  output logic        host_ack_o,
  output logic [31:0] host_rdata_o
);

  // Cycles from a request to its result: launch, macro access, capture at
  // the macro pins, bank multiplexer into the output register.
  localparam int DT_LATENCY   = 4;
  localparam int GA_LATENCY   = 4;
  localparam int HOST_LATENCY = 4;

  localparam int BANKS = 4;

  logic [BANKS-1:0] dt_hit;
  logic [BANKS-1:0] ga_hit;
  logic [BANKS-1:0] host_hit;
  logic [63:0]      cal_capture [BANKS];
  logic [63:0]      air_capture [BANKS];

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic        enable;
    logic        gated_clk;
    logic        cal_men_q;
    logic        air_men_q;
    logic        wen_q;
    logic        ren_q;
    logic [8:0]  addr_q;
    logic [31:0] din_q;
    logic [7:0]  byte_en_q;
    logic        capture_due_q;
    logic [63:0] bit_mask;
    logic [63:0] cal_dout;
    logic [63:0] air_dout;
    logic [63:0] cal_data_q;
    logic [63:0] air_data_q;

    // bank decode
    assign dt_hit[b]   = dt_req_i & (dt_pixel_i[10:9] == b);
    assign ga_hit[b]   = ga_req_i & (ga_pixel_i[10:9] == b);
    assign host_hit[b] = host_req_i & (host_pixel_i[10:9] == b);

    // The gate stays open in reset so that the launch registers clear, and
    // for the access and capture edges that follow each request.
    assign enable = ~rst_n_i
                  | dt_hit[b]
                  | ga_hit[b]
                  | host_hit[b]
                  | cal_men_q
                  | air_men_q
                  | capture_due_q;

    pcp_clock_gate u_gate (
      .clk_i         (clk_i),
      .enable_i      (enable),
      .test_enable_i (scan_en_i),
      .gated_clk_o   (gated_clk)
    );

    // launch registers
    always_ff @(posedge gated_clk) begin
      if (!rst_n_i) begin
        cal_men_q     <= 1'b0;
        air_men_q     <= 1'b0;
        wen_q         <= 1'b0;
        ren_q         <= 1'b0;
        addr_q        <= '0;
        din_q         <= '0;
        byte_en_q     <= '0;
        capture_due_q <= 1'b0;
      end else begin
        cal_men_q     <= dt_hit[b] | ga_hit[b] | (host_hit[b] & ~host_air_i);
        air_men_q     <= ga_hit[b] | (host_hit[b] & host_air_i);
        wen_q         <= host_hit[b] & host_we_i;
        ren_q         <= dt_hit[b] | ga_hit[b] | (host_hit[b] & ~host_we_i);
        capture_due_q <= (cal_men_q | air_men_q) & ren_q;

        if (dt_hit[b]) begin
          addr_q <= dt_pixel_i[8:0];
        end else if (ga_hit[b]) begin
          addr_q <= ga_pixel_i[8:0];
        end else if (host_hit[b]) begin
          addr_q <= host_pixel_i[8:0];
        end

        if (host_hit[b] & host_we_i) begin
          din_q     <= host_wdata_i;
          byte_en_q <= host_half_i ? {host_wstrb_i, 4'b0000} : {4'b0000, host_wstrb_i};
        end
      end
    end

    // bit mask by byte
    always_comb begin
      for (int i = 0; i < 64; i++) begin
        bit_mask[i] = byte_en_q[i / 8];
      end
    end

    pcp_sram_512x64 u_cal_mem (
      .clk_i  (gated_clk),
      .men_i  (cal_men_q),
      .wen_i  (wen_q),
      .ren_i  (ren_q),
      .addr_i (addr_q),
      .din_i  ({din_q, din_q}),
      .bm_i   (bit_mask),
      .dout_o (cal_dout)
    );

    pcp_sram_512x64 u_air_mem (
      .clk_i  (gated_clk),
      .men_i  (air_men_q),
      .wen_i  (wen_q),
      .ren_i  (ren_q),
      .addr_i (addr_q),
      .din_i  ({din_q, din_q}),
      .bm_i   (bit_mask),
      .dout_o (air_dout)
    );

    // Capture at the macro pins with nothing in front of the flops, because
    // the macro's clock-to-output leaves about one nanosecond of the cycle.
    always_ff @(posedge gated_clk) begin
      cal_data_q <= cal_dout;
      air_data_q <= air_dout;
    end

    assign cal_capture[b] = cal_data_q;
    assign air_capture[b] = air_data_q;

  end

  // ==========================================================================
  // Request tracking
  // ==========================================================================

  logic [DT_LATENCY-1:0]   dt_stage_q;
  logic [GA_LATENCY-1:0]   ga_stage_q;
  logic [HOST_LATENCY-1:0] host_stage_q;
  logic [1:0]              dt_bank_q   [3];
  logic [1:0]              ga_bank_q   [3];
  logic [1:0]              host_bank_q [3];
  logic [2:0]              host_air_q;
  logic [2:0]              host_half_q;

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      dt_stage_q   <= '0;
      ga_stage_q   <= '0;
      host_stage_q <= '0;
    end else begin
      dt_stage_q   <= {dt_stage_q[DT_LATENCY-2:0], dt_req_i};
      ga_stage_q   <= {ga_stage_q[GA_LATENCY-2:0], ga_req_i};
      host_stage_q <= {host_stage_q[HOST_LATENCY-2:0], host_req_i};
    end
  end

  always_ff @(posedge clk_i) begin
    if (dt_req_i) begin
      dt_bank_q[0] <= dt_pixel_i[10:9];
    end
    if (dt_stage_q[0]) begin
      dt_bank_q[1] <= dt_bank_q[0];
    end
    if (dt_stage_q[1]) begin
      dt_bank_q[2] <= dt_bank_q[1];
    end

    if (ga_req_i) begin
      ga_bank_q[0] <= ga_pixel_i[10:9];
    end
    if (ga_stage_q[0]) begin
      ga_bank_q[1] <= ga_bank_q[0];
    end
    if (ga_stage_q[1]) begin
      ga_bank_q[2] <= ga_bank_q[1];
    end

    if (host_req_i) begin
      host_bank_q[0] <= host_pixel_i[10:9];
      host_air_q[0]  <= host_air_i;
      host_half_q[0] <= host_half_i;
    end
    if (host_stage_q[0]) begin
      host_bank_q[1] <= host_bank_q[0];
      host_air_q[1]  <= host_air_q[0];
      host_half_q[1] <= host_half_q[0];
    end
    if (host_stage_q[1]) begin
      host_bank_q[2] <= host_bank_q[1];
      host_air_q[2]  <= host_air_q[1];
      host_half_q[2] <= host_half_q[1];
    end
  end

  // ==========================================================================
  // Bank multiplexers and output registers
  // ==========================================================================

  logic [63:0] host_word;

  assign host_word = host_air_q[2] ? air_capture[host_bank_q[2]] : cal_capture[host_bank_q[2]];

  always_ff @(posedge clk_i) begin
    if (dt_stage_q[DT_LATENCY-2]) begin
      dt_tau_o <= cal_capture[dt_bank_q[2]][9:0];
    end

    if (ga_stage_q[GA_LATENCY-2]) begin
      ga_gain_o <= cal_capture[ga_bank_q[2]][63:16];
      ga_bad_o  <= cal_capture[ga_bank_q[2]][10];
      ga_air_o  <= air_capture[ga_bank_q[2]];
    end

    if (host_stage_q[HOST_LATENCY-2]) begin
      host_rdata_o <= host_half_q[2] ? host_word[63:32] : host_word[31:0];
    end
  end

  assign dt_valid_o = dt_stage_q[DT_LATENCY-1];
  assign ga_valid_o = ga_stage_q[GA_LATENCY-1];
  assign host_ack_o = host_stage_q[HOST_LATENCY-1];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // one request per macro per cycle
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    cal_one_access: assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
      $onehot0({dt_hit[b], ga_hit[b], host_hit[b] & ~host_air_i}));
    air_one_access: assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
      $onehot0({ga_hit[b], host_hit[b] & host_air_i}));
  end

  // host only while the pipeline reads nothing
  host_alone: assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    host_req_i |-> !dt_req_i && !ga_req_i);

endmodule
