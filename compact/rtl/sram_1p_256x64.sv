// ===========================================================================
// sram_1p_256x64.sv
// Single-port 256 x 64 SRAM macro wrapper (compact derivative)
// ===========================================================================
// The port's delay select is tied high and its BIST inputs low, as on the
// two-port wrapper. A cycle without an access holds the write and read
// strobes low with the macro enable, since the macro draws energy on a clock
// edge with MEN low and WEN or REN high. The read strobe is low in a write,
// so the data outputs hold the last word read through a write.

module sram_1p_256x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] data_in,
  input  logic [63:0] mask,
  output logic [63:0] data_out
);

  // Macro enables are blocked during shift so scan data never reaches the array
  logic macro_enable;
  logic write_strobe;
  logic read_strobe;

  assign macro_enable = enable & ~scan_en;
  assign write_strobe = macro_enable & write;
  assign read_strobe  = macro_enable & ~write;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write_strobe),
    .A_REN       (read_strobe),
    .A_ADDR      (address),
    .A_DIN       (data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (data_out),
    .A_BM        (mask),

    // BIST, unused
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
