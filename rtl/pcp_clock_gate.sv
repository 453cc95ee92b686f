// ============================================================================
// pcp_clock_gate.sv
// Latch-based clock gate with test enable
// ============================================================================

module pcp_clock_gate (
  input  logic clk_i,
  input  logic enable_i,
  input  logic test_enable_i,
  output logic gated_clk_o
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable_i),
    .SCE  (test_enable_i),
    .CLK  (clk_i),
    .GCLK (gated_clk_o)
  );

endmodule
