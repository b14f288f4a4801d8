// Two-port 256x32 SRAM

module sram_2p_256x32 (
  // Port A, host side
  input  wire        a_clk,
  input  wire        a_en,
  input  wire        a_write,
  input  wire [7:0]  a_addr,
  input  wire [31:0] a_wdata,
  output wire [31:0] a_rdata,
  input  wire        a_bist_en,
  input  wire        a_bist_men,
  input  wire        a_bist_wen,
  input  wire        a_bist_ren,
  input  wire [7:0]  a_bist_addr,
  input  wire [31:0] a_bist_din,

  // Port B, core side
  input  wire        b_clk,
  input  wire        b_en,
  input  wire        b_write,
  input  wire [7:0]  b_addr,
  input  wire [31:0] b_wdata,
  output wire [31:0] b_rdata,
  input  wire        b_bist_en,
  input  wire        b_bist_men,
  input  wire        b_bist_wen,
  input  wire        b_bist_ren,
  input  wire [7:0]  b_bist_addr,
  input  wire [31:0] b_bist_din
);

  wire [31:0] a_dout;
  wire [31:0] b_dout;

  // The 256x32 read leaves about 2.3 ns at 120 MHz, so its outputs are
  // used directly
  assign a_rdata = a_dout;
  assign b_rdata = b_dout;

  // Each BIST clock pin shares its port's clock net, since the Liberty
  // view times A_DOUT only from A_CLK and B_DOUT only from B_CLK
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(a_clk),
    .A_MEN(a_en),
    .A_WEN(a_write),
    .A_REN(a_en & ~a_write),
    .A_ADDR(a_addr),
    .A_DIN(a_wdata),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(a_clk),
    .A_BIST_EN(a_bist_en),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN(a_bist_din),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(b_clk),
    .B_MEN(b_en),
    .B_WEN(b_write),
    .B_REN(b_en & ~b_write),
    .B_ADDR(b_addr),
    .B_DIN(b_wdata),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(b_clk),
    .B_BIST_EN(b_bist_en),
    .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(b_bist_wen),
    .B_BIST_REN(b_bist_ren),
    .B_BIST_ADDR(b_bist_addr),
    .B_BIST_DIN(b_bist_din),
    .B_BIST_BM({32{1'b1}})
  );

endmodule
