// ============================================================================
// dsb_sram_256x32.sv -- two-port 256x32 SRAM wrapper
// ============================================================================

module dsb_sram_256x32 (
  input  logic        clk,

  input  logic        a_read,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic        b_read,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,

  input  logic        bist_en,
  input  logic        bist_a_read,
  input  logic        bist_a_write,
  input  logic        bist_b_read,
  input  logic        bist_b_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  // Both clock pins of a port share one net, because the read arcs are
  // characterized from the functional clock pin only.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_DLY       (1'b1),
    .A_MEN       (a_read | a_write),
    .A_REN       (a_read),
    .A_WEN       (a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_BM        ({32{1'b1}}),
    .A_DOUT      (a_rdata),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_read | bist_a_write),
    .A_BIST_REN  (bist_a_read),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_DLY       (1'b1),
    .B_MEN       (b_read | b_write),
    .B_REN       (b_read),
    .B_WEN       (b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_BM        ({32{1'b1}}),
    .B_DOUT      (b_rdata),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_read | bist_b_write),
    .B_BIST_REN  (bist_b_read),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_wdata),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
