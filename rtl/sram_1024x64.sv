// -----------------------------------------------------------------------------
// sram_1024x64.sv
// Single-port 1024x64 SRAM macro wrapper
// -----------------------------------------------------------------------------

module sram_1024x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic macro_enable;
  logic read;

  // macro idle in test mode
  assign macro_enable = enable & ~test_mode;
  assign read         = ~write;

  RM_IHPSG13_1P_1024x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_BM        (wmask),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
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
