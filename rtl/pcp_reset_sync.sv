// ============================================================================
// pcp_reset_sync.sv
// Two-stage reset synchronizer with scan bypass
// ============================================================================

module pcp_reset_sync (
  input  logic clk_i,
  input  logic rst_n_i,
  input  logic scan_mode_i,
  output logic rst_n_o
);

  logic stage1_q;
  logic stage2_q;

  // The port is sampled as data, so assertion and release are both
  // synchronous to clk_i. No clear pin is used on these two flops.
  always_ff @(posedge clk_i) begin
    stage1_q <= rst_n_i;
    stage2_q <= stage1_q;
  end

  // scan bypass
  assign rst_n_o = scan_mode_i ? rst_n_i : stage2_q;

endmodule
