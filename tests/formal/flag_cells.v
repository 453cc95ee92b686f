// ============================================================================
// flag_cells.v
// Kit cells for the flag mutants' equivalence proofs
// ============================================================================

// The clock gate stays a box, which the clock-gate pass turns into enables.
(* blackbox *)
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
endmodule

// ----------------------------------------------------------------------------
// SRAM macros
// ----------------------------------------------------------------------------

// A read loads the output register with a free word and any other edge holds
// it, as the kit's model does. The free word is left undriven here, and the
// proof's pass gives both designs the same one.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input             A_CLK,
  input             A_MEN,
  input             A_WEN,
  input             A_REN,
  input      [8:0]  A_ADDR,
  input      [63:0] A_DIN,
  input             A_DLY,
  output reg [63:0] A_DOUT,
  input      [63:0] A_BM,
  input             A_BIST_CLK,
  input             A_BIST_EN,
  input             A_BIST_MEN,
  input             A_BIST_WEN,
  input             A_BIST_REN,
  input      [8:0]  A_BIST_ADDR,
  input      [63:0] A_BIST_DIN,
  input      [63:0] A_BIST_BM
);
  wire [63:0] read_word;

  always @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      A_DOUT <= read_word;
    end
  end
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input             A_CLK,
  input             A_MEN,
  input             A_WEN,
  input             A_REN,
  input      [5:0]  A_ADDR,
  input      [63:0] A_DIN,
  input             A_DLY,
  output reg [63:0] A_DOUT,
  input      [63:0] A_BM,
  input             A_BIST_CLK,
  input             A_BIST_EN,
  input             A_BIST_MEN,
  input             A_BIST_WEN,
  input             A_BIST_REN,
  input      [5:0]  A_BIST_ADDR,
  input      [63:0] A_BIST_DIN,
  input      [63:0] A_BIST_BM
);
  wire [63:0] read_word;

  always @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      A_DOUT <= read_word;
    end
  end
endmodule
