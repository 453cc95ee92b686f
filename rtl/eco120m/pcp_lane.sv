// ============================================================================
// pcp_lane.sv (eco120m revision)
// Arithmetic lane with the bad-pixel result and the flag at its output
// ============================================================================

module pcp_lane #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n_i,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [55:0]      in_c,
  input  logic [63:0]      in_e,
  input  logic [63:0]      in_k,
  input  logic [143:0]     in_coef,
  input  logic [11:0]      in_gain,
  input  logic             in_bad,
  input  logic [15:0]      in_air,
  input  logic [TAG_W-1:0] in_tag,

  output logic             out_valid,
  output logic [15:0]      out_li,
  output logic             out_lsat,
  output logic             out_bad,
  output logic [TAG_W-1:0] out_tag,
  output logic             busy
);

  localparam int          LATENCY = 5;
  localparam logic [19:0] LN2     = 20'd22713;   // ln 2, Q15

  // ---------------------------------------------------------------------------
  // Clock gate and valid bits
  // ---------------------------------------------------------------------------

  logic lane_clk;
  logic gate_enable;
  logic sum_valid;
  logic count_valid;
  logic scaled_valid;
  logic log_valid;

  assign busy        = sum_valid | count_valid | scaled_valid | log_valid | out_valid;
  assign gate_enable = in_valid | busy;

  pcp_clock_gate u_clock_gate (
    .clk_i         (clk),
    .enable_i      (gate_enable),
    .test_enable_i (scan_en),
    .gated_clk_o   (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      sum_valid    <= 1'b0;
      count_valid  <= 1'b0;
      scaled_valid <= 1'b0;
      log_valid    <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      sum_valid    <= in_valid;
      count_valid  <= sum_valid;
      scaled_valid <= count_valid;
      log_valid    <= scaled_valid;
      out_valid    <= log_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Weighted sums (stage 1)
  // ---------------------------------------------------------------------------

  logic        [13:0] centre        [4];
  logic        [15:0] edges         [4];
  logic        [15:0] corners       [4];
  logic signed [11:0] centre_coef   [4];
  logic signed [11:0] edge_coef     [4];
  logic signed [11:0] corner_coef   [4];
  logic signed [27:0] centre_total;
  logic signed [29:0] edge_total;
  logic signed [29:0] corner_total;

  logic signed [27:0] centre_sum;
  logic signed [29:0] edge_sum;
  logic signed [29:0] corner_sum;
  logic        [11:0] sum_gain;
  logic               sum_bad;
  logic        [15:0] sum_air;
  logic [TAG_W-1:0]   sum_tag;

  // operand split
  for (genvar b = 0; b < 4; b++) begin : g_operand
    assign centre[b]      = in_c[14*b +: 14];
    assign edges[b]       = in_e[16*b +: 16];
    assign corners[b]     = in_k[16*b +: 16];
    assign centre_coef[b] = in_coef[12*b +: 12];
    assign edge_coef[b]   = in_coef[12*(b+4) +: 12];
    assign corner_coef[b] = in_coef[12*(b+8) +: 12];
  end

  always_comb begin
    centre_total = '0;
    edge_total   = '0;
    corner_total = '0;
    for (int b = 0; b < 4; b++) begin
      centre_total += centre_coef[b] * $signed({1'b0, centre[b]});
      edge_total   += edge_coef[b] * $signed({1'b0, edges[b]});
      corner_total += corner_coef[b] * $signed({1'b0, corners[b]});
    end
  end

  always_ff @(posedge lane_clk) begin
    centre_sum <= centre_total;
    edge_sum   <= edge_total;
    corner_sum <= corner_total;
    sum_gain   <= in_gain;
    sum_bad    <= in_bad;
    sum_air    <= in_air;
    sum_tag    <= in_tag;
  end

  // ---------------------------------------------------------------------------
  // Bin count (stage 2)
  // ---------------------------------------------------------------------------

  logic signed [31:0] charge_total;
  logic        [19:0] count_total;

  logic        [19:0] bin_count;
  logic        [11:0] count_gain;
  logic               count_bad;
  logic        [15:0] count_air;
  logic [TAG_W-1:0]   count_tag;

  // Negative sums clamp to zero. Counts within the pile-up engine's range keep
  // a non-negative sum below 2^30, so bits 29:10 hold the whole count.
  assign charge_total = 32'(centre_sum) + 32'(edge_sum) + 32'(corner_sum);
  assign count_total  = charge_total[31] ? 20'd0 : charge_total[29:10];

  always_ff @(posedge lane_clk) begin
    bin_count  <= count_total;
    count_gain <= sum_gain;
    count_bad  <= sum_bad;
    count_air  <= sum_air;
    count_tag  <= sum_tag;
  end

  // ---------------------------------------------------------------------------
  // Gain (stage 3)
  // ---------------------------------------------------------------------------

  logic [31:0]      scaled_count;
  logic             scaled_bad;
  logic [15:0]      scaled_air;
  logic [TAG_W-1:0] scaled_tag;

  always_ff @(posedge lane_clk) begin
    scaled_count <= bin_count * count_gain;
    scaled_bad   <= count_bad;
    scaled_air   <= count_air;
    scaled_tag   <= count_tag;
  end

  // ---------------------------------------------------------------------------
  // Normalization and table (stage 4)
  // ---------------------------------------------------------------------------

  logic [4:0]       leading_zeros;
  logic [31:0]      normalized;
  logic [4:0]       exponent;
  logic [14:0]      table_base;
  logic [9:0]       table_slope;

  logic             log_zero;
  logic             log_bad;
  logic [19:0]      log_offset;
  logic [9:0]       log_slope;
  logic [9:0]       log_fraction;
  logic [15:0]      log_air;
  logic [TAG_W-1:0] log_tag;

  // leading one
  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (scaled_count[i]) begin
        leading_zeros = 5'(31 - i);
      end
    end
  end

  assign normalized = scaled_count << leading_zeros;
  assign exponent   = ~leading_zeros;

  pcp_lane_ln_table u_ln_table (
    .index (normalized[30:26]),
    .base  (table_base),
    .slope (table_slope)
  );

  // A flagged pixel takes the result of a zero count.
  always_ff @(posedge lane_clk) begin
    log_zero     <= (scaled_count == 32'd0) | scaled_bad;
    log_bad      <= scaled_bad;
    log_offset   <= exponent * LN2 + 20'(table_base);
    log_slope    <= table_slope;
    log_fraction <= normalized[25:16];
    log_air      <= scaled_air;
    log_tag      <= scaled_tag;
  end

  // ---------------------------------------------------------------------------
  // Interpolation and air subtraction (stage 5)
  // ---------------------------------------------------------------------------

  logic [19:0] slope_product;
  logic [19:0] log_value;
  logic [16:0] difference;

  assign slope_product = log_slope * log_fraction;
  assign log_value     = log_offset + 20'(slope_product[19:10]);
  assign difference    = {1'b0, log_air} - {1'b0, log_value[19:4]};

  always_ff @(posedge lane_clk) begin
    out_tag <= log_tag;
    if (log_zero) begin
      out_li   <= 16'hFFFF;
      out_lsat <= 1'b1;
    end else if (difference[16]) begin
      out_li   <= 16'd0;
      out_lsat <= 1'b1;
    end else begin
      out_li   <= difference[15:0];
      out_lsat <= 1'b0;
    end

    // A flagged pixel's 0xFFFF is not a saturation.
    if (log_bad) begin
      out_lsat <= 1'b0;
    end

    // The flag beside the result, for STATUS.BAD
    out_bad <= log_bad;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A reset drops the bins in flight, so a bin counts only when no reset came
  // in the LATENCY cycles after it (one rst_n_i term per stage).
  latency_fixed : assert property (
    @(posedge clk) disable iff (rst_n_i !== 1'b1)
    $past(in_valid, LATENCY) && $past(rst_n_i, 1) && $past(rst_n_i, 2) && $past(rst_n_i, 3)
      && $past(rst_n_i, 4) && $past(rst_n_i, 5) |-> out_valid
  );

  latency_exact : assert property (
    @(posedge clk) disable iff (rst_n_i !== 1'b1) out_valid |-> $past(in_valid, LATENCY)
  );

  // count within 20 bits
  count_range : assert property (
    @(posedge clk) disable iff (rst_n_i !== 1'b1) sum_valid |-> charge_total[31] || !charge_total[30]
  );

endmodule
