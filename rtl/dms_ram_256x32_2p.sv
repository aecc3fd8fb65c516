// Two-port 256x32 SRAM, port A writes, port B reads, each in its own clock
module dms_ram_256x32_2p (
  input  logic        a_clk,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_clk,
  input  logic        b_re,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic [31:0] b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_we),
    .A_WEN       (a_we),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    // verilator lint_off PINCONNECTEMPTY
    .A_DOUT      (),
    // verilator lint_on PINCONNECTEMPTY
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (b_clk),
    .B_MEN       (b_re),
    .B_WEN       (1'b0),
    .B_REN       (b_re),
    .B_ADDR      (b_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Read data is captured next to the macro, with no logic in between
  always_ff @(posedge b_clk) begin
    b_rdata <= b_dout;
  end

endmodule
