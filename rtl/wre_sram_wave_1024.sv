// ============================================================================
// wre_sram_wave_1024.sv Waveform bank, two-port 1024x32 macro
// ============================================================================

module wre_sram_wave_1024 (
  input  logic        clk_a,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        clk_b,
  input  logic        b_men,
  input  logic [9:0]  b_addr,
  output logic [31:0] b_rdata
);

  // Read and write enables follow the macro enable, so an idle port draws no
  // clock power. A port A write leaves A_DOUT as it was, and port B never
  // writes.
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (a_men),
    .A_WEN       (a_men & a_wen),
    .A_REN       (a_men & ~a_wen),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk_b),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_men),
    .B_ADDR      (b_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ('1),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
