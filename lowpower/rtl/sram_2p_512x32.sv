// ===========================================================================
// sram_2p_512x32.sv
// Two-port 512 x 32 SRAM macro wrapper (low-power revision)
// ===========================================================================
// Against release 1.1: a port that is not enabled holds its write and read
// strobes low with its macro enable, since the macro draws energy on a
// clock edge with MEN low and WEN or REN high.

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_data_in,
  input  logic [31:0] a_mask,
  output logic [31:0] a_data_out,

  input  logic        b_enable,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_data_in,
  input  logic [31:0] b_mask,
  output logic [31:0] b_data_out
);

  // Macro enables are blocked during shift so scan data never reaches the array
  logic a_macro_enable;
  logic b_macro_enable;

  assign a_macro_enable = a_enable & ~scan_en;
  assign b_macro_enable = b_enable & ~scan_en;

  logic a_write_strobe;
  logic a_read_strobe;
  logic b_write_strobe;
  logic b_read_strobe;

  assign a_write_strobe = a_macro_enable & a_write;
  assign a_read_strobe  = a_macro_enable & ~a_write;
  assign b_write_strobe = b_macro_enable & b_write;
  assign b_read_strobe  = b_macro_enable & ~b_write;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    // port A
    .A_CLK       (clk),
    .A_MEN       (a_macro_enable),
    .A_WEN       (a_write_strobe),
    .A_REN       (a_read_strobe),
    .A_ADDR      (a_address),
    .A_DIN       (a_data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (a_data_out),
    .A_BM        (a_mask),

    // port A BIST, unused
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),

    // port B
    .B_CLK       (clk),
    .B_MEN       (b_macro_enable),
    .B_WEN       (b_write_strobe),
    .B_REN       (b_read_strobe),
    .B_ADDR      (b_address),
    .B_DIN       (b_data_in),
    .B_DLY       (1'b1),
    .B_DOUT      (b_data_out),
    .B_BM        (b_mask),

    // port B BIST, unused
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
