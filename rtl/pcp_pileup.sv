// ============================================================================
// pcp_pileup.sv
// Pile-up engine, three-context dead-time loop
// ============================================================================

module pcp_pileup #(
  parameter int TAG_W = 12
) (
  input  logic             clk,
  input  logic             rst_n_i,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [1:0]       in_ctx,
  input  logic [47:0]      in_counts,
  input  logic [9:0]       in_tau,
  input  logic [TAG_W-1:0] in_tag,

  output logic             out_valid,
  output logic [55:0]      out_corr,
  output logic [TAG_W-1:0] out_tag,
  output logic             psat,
  output logic             busy
);

  localparam int LATENCY = 13;

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  logic unit_clk;
  logic gate_enable;

  assign gate_enable = in_valid | busy;

  pcp_clock_gate u_clock_gate (
    .clk_i         (clk),
    .enable_i      (gate_enable),
    .test_enable_i (scan_en),
    .gated_clk_o   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Input hold
  // --------------------------------------------------------------------------

  // A pixel waits here in_ctx cycles for its context to reach the loop
  // entry. The next pixel can arrive in the cycle this one enters.
  logic             input_pending;
  logic [1:0]       input_wait;
  logic [1:0]       input_context;
  logic [47:0]      input_counts;
  logic [9:0]       input_tau;
  logic [TAG_W-1:0] input_tag;
  logic [13:0]      input_sum;
  logic             claim;

  assign claim = input_pending & (input_wait == 2'd0);

  always_ff @(posedge unit_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      input_pending <= 1'b0;
      input_wait    <= 2'd0;
    end else if (in_valid) begin
      input_pending <= 1'b1;
      input_wait    <= in_ctx;
    end else if (claim) begin
      input_pending <= 1'b0;
    end else if (input_pending) begin
      input_wait    <= input_wait - 2'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (in_valid) begin
      input_context <= in_ctx;
      input_counts  <= in_counts;
      input_tau     <= in_tau;
      input_tag     <= in_tag;
    end
  end

  // measured count m
  assign input_sum = 14'(input_counts[11:0]) + 14'(input_counts[23:12])
                   + 14'(input_counts[35:24]) + 14'(input_counts[47:36]);

  // --------------------------------------------------------------------------
  // Contexts
  // --------------------------------------------------------------------------

  logic [47:0]      context_counts [3];
  logic [TAG_W-1:0] context_tag [3];
  logic [2:0]       occupied;
  logic [2:0]       claim_mask;
  logic [2:0]       leave_mask;
  logic             leave;

  // loop registers
  logic             rate_valid;
  logic [1:0]       rate_pass;
  logic [1:0]       rate_context;
  logic [15:0]      rate_n;
  logic [13:0]      rate_m;
  logic [9:0]       rate_tau;

  logic             argument_valid;
  logic [1:0]       argument_pass;
  logic [1:0]       argument_context;
  logic             argument_saturated;
  logic [4:0]       argument_segment;
  logic [9:0]       argument_fraction;
  logic [13:0]      argument_m;
  logic [9:0]       argument_tau;

  logic             factor_valid;
  logic [1:0]       factor_pass;
  logic [1:0]       factor_context;
  logic [13:0]      factor_e;
  logic [13:0]      factor_m;
  logic [9:0]       factor_tau;

  assign leave      = factor_valid & (factor_pass == 2'd2);
  assign claim_mask = claim ? 3'b001 << input_context : 3'b000;
  assign leave_mask = leave ? 3'b001 << factor_context : 3'b000;

  always_ff @(posedge unit_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      occupied <= 3'b000;
    end else begin
      occupied <= (occupied & ~leave_mask) | claim_mask;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_context
    always_ff @(posedge unit_clk) begin
      if (claim_mask[c]) begin
        context_counts[c] <= input_counts;
        context_tag[c]    <= input_tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass loop
  // --------------------------------------------------------------------------

  logic [25:0] rate_product;
  logic [13:0] exp_base;
  logic [8:0]  exp_slope;
  logic [23:0] exp_sum;
  logic [11:0] first_bin_count;
  logic [27:0] factor_product;

  always_ff @(posedge unit_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      rate_valid     <= 1'b0;
      argument_valid <= 1'b0;
      factor_valid   <= 1'b0;
    end else begin
      rate_valid     <= claim | (factor_valid & ~leave);
      argument_valid <= rate_valid;
      factor_valid   <= argument_valid;
    end
  end

  // x = n * tau
  assign rate_product = rate_n * rate_tau;

  always_ff @(posedge unit_clk) begin
    argument_pass      <= rate_pass;
    argument_context   <= rate_context;
    argument_saturated <= rate_product[25];
    argument_segment   <= rate_product[24:20];
    argument_fraction  <= rate_product[19:10];
    argument_m         <= rate_m;
    argument_tau       <= rate_tau;
  end

  // e = exp(x)
  pcp_pileup_exp u_exp (
    .saturated (argument_saturated),
    .segment   (argument_segment),
    .base      (exp_base),
    .slope     (exp_slope)
  );

  assign exp_sum = {exp_base, 10'd0} + exp_slope * argument_fraction;

  // The third pass has no use for n, so its multiplier scales bin 0 in
  // place of m * e, and only bins 1 to 3 need multipliers of their own.
  always_comb begin
    case (argument_context)
      2'd1:    first_bin_count = context_counts[1][11:0];
      2'd2:    first_bin_count = context_counts[2][11:0];
      default: first_bin_count = context_counts[0][11:0];
    endcase
  end

  always_ff @(posedge unit_clk) begin
    factor_pass    <= argument_pass;
    factor_context <= argument_context;
    factor_e       <= exp_sum[23:10];
    factor_m       <= (argument_pass == 2'd2) ? 14'(first_bin_count) : argument_m;
    factor_tau     <= argument_tau;
  end

  // n = m * e
  assign factor_product = factor_m * factor_e;

  always_ff @(posedge unit_clk) begin
    if (claim) begin
      rate_pass    <= 2'd0;
      rate_context <= input_context;
      rate_n       <= 16'(input_sum);
      rate_m       <= input_sum;
      rate_tau     <= input_tau;
    end else begin
      rate_pass    <= factor_pass + 2'd1;
      rate_context <= factor_context;
      rate_n       <= factor_product[27:12];
      rate_m       <= factor_m;
      rate_tau     <= factor_tau;
    end
  end

  assign psat = argument_valid & argument_saturated;

  // --------------------------------------------------------------------------
  // Bin scaling and realignment
  // --------------------------------------------------------------------------

  logic [35:0]      leave_counts;
  logic [TAG_W-1:0] leave_tag;
  logic [55:0]      scaled;
  logic [1:0]       release_delay;

  always_comb begin
    case (factor_context)
      2'd1: begin
        leave_counts = context_counts[1][47:12];
        leave_tag    = context_tag[1];
      end
      2'd2: begin
        leave_counts = context_counts[2][47:12];
        leave_tag    = context_tag[2];
      end
      default: begin
        leave_counts = context_counts[0][47:12];
        leave_tag    = context_tag[0];
      end
    endcase
  end

  assign scaled[13:0] = factor_product[25:12];

  for (genvar b = 1; b < 4; b++) begin : g_scale
    logic [25:0] product;

    assign product            = leave_counts[12*b-12 +: 12] * factor_e;
    assign scaled[14*b +: 14] = product[25:12];
  end

  // A result stays here until the next pixel leaves the loop, which is
  // never before its out_valid cycle, so the realignment delays out_valid only.
  always_ff @(posedge unit_clk) begin
    if (leave) begin
      out_corr <= scaled;
      out_tag  <= leave_tag;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      release_delay <= 2'b00;
      out_valid     <= 1'b0;
    end else begin
      release_delay[1] <= leave & (factor_context == 2'd0);
      release_delay[0] <= release_delay[1] | (leave & (factor_context == 2'd1));
      out_valid        <= release_delay[0] | (leave & (factor_context == 2'd2));
    end
  end

  assign busy = input_pending | (|occupied) | (|release_delay) | out_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A reset drops the pixels in flight, so the latency checks follow a
  // history of in_valid that the reset clears. It drives no logic.
  logic [LATENCY:1] valid_history;

  always_ff @(posedge clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      valid_history <= '0;
    end else begin
      valid_history <= {valid_history[LATENCY-1:1], in_valid};
    end
  end

  latency_fixed : assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1) out_valid == valid_history[LATENCY]);

  context_free : assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1) claim |-> !occupied[input_context] || (leave && factor_context == input_context));

  entry_free : assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1) claim |-> !(factor_valid && !leave));

  release_single : assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1) leave |-> release_delay == 2'b00);

  slot_spacing : assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1) in_valid |-> valid_history[2:1] == 2'b00);

  context_range : assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1) in_valid |-> in_ctx != 2'd3);

endmodule
