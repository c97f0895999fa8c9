// ============================================================================
// sram_miter.sv
// Macro pins of both SRAM wrappers compared
// ============================================================================

module sram_miter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_data_in,
  input  logic [31:0] a_mask,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_data_in,
  input  logic [31:0] b_mask
);

  sram_2p_512x32_release u_release (
    .clk, .scan_en,
    .a_enable, .a_write, .a_address, .a_data_in, .a_mask, .a_data_out (),
    .b_enable, .b_write, .b_address, .b_data_in, .b_mask, .b_data_out ()
  );

  sram_2p_512x32 u_lowpower (
    .clk, .scan_en,
    .a_enable, .a_write, .a_address, .a_data_in, .a_mask, .a_data_out (),
    .b_enable, .b_write, .b_address, .b_data_in, .b_mask, .b_data_out ()
  );

  logic [1:0] release_a_strobes;
  logic [1:0] release_b_strobes;
  logic [1:0] lowpower_a_strobes;
  logic [1:0] lowpower_b_strobes;
  logic       a_men;
  logic       b_men;

  assign release_a_strobes  = {u_release.u_sram.A_WEN, u_release.u_sram.A_REN};
  assign release_b_strobes  = {u_release.u_sram.B_WEN, u_release.u_sram.B_REN};
  assign lowpower_a_strobes = {u_lowpower.u_sram.A_WEN, u_lowpower.u_sram.A_REN};
  assign lowpower_b_strobes = {u_lowpower.u_sram.B_WEN, u_lowpower.u_sram.B_REN};
  assign a_men              = u_lowpower.u_sram.A_MEN;
  assign b_men              = u_lowpower.u_sram.B_MEN;

  always_comb begin
    other_pins_equal: assert (u_lowpower.u_sram.other_pins == u_release.u_sram.other_pins);
    a_strobes_enabled: assert (!a_men || lowpower_a_strobes == release_a_strobes);
    b_strobes_enabled: assert (!b_men || lowpower_b_strobes == release_b_strobes);
    a_strobes_idle: assert (a_men || lowpower_a_strobes == 2'b00);
    b_strobes_idle: assert (b_men || lowpower_b_strobes == 2'b00);
  end

endmodule
