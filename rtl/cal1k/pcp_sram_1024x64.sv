// ============================================================================
// pcp_sram_1024x64.sv
// Single-port 1024x64 SRAM macro, BIST port tied off (cal1k derivative)
// ============================================================================

module pcp_sram_1024x64 (
  input  logic        clk_i,
  input  logic        men_i,
  input  logic        wen_i,
  input  logic        ren_i,
  input  logic [9:0]  addr_i,
  input  logic [63:0] din_i,
  input  logic [63:0] bm_i,
  output logic [63:0] dout_o
);

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk_i),
    .A_MEN       (men_i),
    .A_WEN       (wen_i),
    .A_REN       (ren_i),
    .A_ADDR      (addr_i),
    .A_DIN       (din_i),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_o),
    .A_BM        (bm_i),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
