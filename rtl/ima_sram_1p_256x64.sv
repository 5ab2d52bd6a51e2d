module ima_sram_1p_256x64
  import ima_pkg::*;
(
  input  logic            clk,
  input  logic            men,
  input  logic            wen,
  input  logic            ren,
  input  logic [7:0]      addr,
  input  logic [63:0]     din,
  output logic [63:0]     dout,
  input  logic [MB_W-1:0] mbist_bus,
  output logic            mbist_fail
);

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;

  ima_mbist_collar #(
    .ADDR_W    (8),
    .WIDTH     (64),
    .PORT      (1'b0)
  ) u_collar (
    .clk       (clk),
    .mbist_bus (mbist_bus),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .fail      (mbist_fail)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
