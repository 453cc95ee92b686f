// ============================================================================
// pcp_slot.sv
// Slot grid, contexts, result credits and fill decision
// ============================================================================

module pcp_slot #(
  parameter int CREDITS = 11
) (
  input  logic       clk_i,
  input  logic       rst_n_i,

  // step on offer from the input unit
  input  logic       step_beat_i,
  input  logic       step_drain_i,
  input  logic       step_yield_i,

  // result taken on li
  input  logic       credit_return_i,

  output logic       fill_o,
  output logic       credit_wait_o,
  output logic [1:0] phase_o,
  output logic [1:0] ctx_o,
  output logic       busy_o
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [1:0]          phase_q;
  logic [1:0]          ctx_q;
  logic [CREDIT_W-1:0] credits_q;
  logic                slot_start;
  logic                step_offered;
  logic                credit_ok;
  logic                take;

  // --------------------------------------------------------------------------
  // Grid
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      phase_q <= 2'd0;
      ctx_q   <= 2'd0;
    end else begin
      phase_q <= (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;

      if (phase_q == 2'd2) begin
        ctx_q <= (ctx_q == 2'd2) ? 2'd0 : ctx_q + 2'd1;
      end
    end
  end

  assign slot_start = phase_q == 2'd0;
  assign phase_o    = phase_q;
  assign ctx_o      = ctx_q;

  // --------------------------------------------------------------------------
  // Fill decision
  // --------------------------------------------------------------------------

  assign step_offered  = step_beat_i | step_drain_i;
  assign credit_ok     = credits_q != '0;
  assign fill_o        = slot_start & step_offered & (credit_ok | ~step_yield_i);
  assign credit_wait_o = slot_start & step_offered & step_yield_i & ~credit_ok;
  assign take          = fill_o & step_yield_i;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      credits_q <= CREDIT_W'(CREDITS);
    end else if (take != credit_return_i) begin
      credits_q <= take ? credits_q - 1'b1 : credits_q + 1'b1;
    end
  end

  assign busy_o = credits_q != CREDIT_W'(CREDITS);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  credit_bound : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    credit_return_i |-> credits_q != CREDIT_W'(CREDITS) || take);

  fill_on_grid : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    fill_o |-> phase_q == 2'd0);

endmodule
