// ============================================================================
// scan_clock_gate.sv
// Models of the kit's latch-based clock gates
// ============================================================================

// Cell models made from the kit's Liberty leave out integrated clock gates,
// so the shift simulation takes these.

module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  input  logic GATE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE;
  end

  assign GCLK = CLK & enable;

endmodule
