// ============================================================================
// crossbar_miter.sv
// Release 1.1's crossbar against the speed grade's
// ============================================================================

module crossbar_miter
  import sundress_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             issue_valid,
  input logic             issue_first,
  input logic             issue_last,
  input logic [1:0]       issue_axis,
  input logic [7:0]       issue_row,
  input logic             issue_half,
  input logic [7:0][31:0] bank_data,
  input logic [31:0]      frame0_data,
  input logic [31:0]      frame1_data,
  input logic [7:0]       update_row,
  input logic [7:0][7:0]  update_position_data,
  output logic            equal
);
  // Every output of both crossbars, side by side
  logic [400:0] release_out, grade_out;
  access_crossbar_release u_release (.clk, .rst_n, .issue_valid, .issue_first, .issue_last, .issue_axis,
    .issue_row, .issue_half, .bank_data, .frame0_data, .frame1_data,
    .channel_valid(release_out[0]), .channel_row(release_out[8:1]), .channel_half(release_out[9]),
    .channel_data(release_out[73:10]), .siso_valid(release_out[74]), .siso_hamming(release_out[75]),
    .siso_tag(release_out[91:76]), .siso_channel(release_out[155:92]), .siso_extrinsic_a(release_out[219:156]),
    .siso_extrinsic_b(release_out[283:220]), .update_row, .update_position_data,
    .update_bank_data(release_out[347:284]));
  access_crossbar u_grade (.clk, .rst_n, .issue_valid, .issue_first, .issue_last, .issue_axis,
    .issue_row, .issue_half, .bank_data, .frame0_data, .frame1_data,
    .channel_valid(grade_out[0]), .channel_row(grade_out[8:1]), .channel_half(grade_out[9]),
    .channel_data(grade_out[73:10]), .siso_valid(grade_out[74]), .siso_hamming(grade_out[75]),
    .siso_tag(grade_out[91:76]), .siso_channel(grade_out[155:92]), .siso_extrinsic_a(grade_out[219:156]),
    .siso_extrinsic_b(grade_out[283:220]), .update_row, .update_position_data,
    .update_bank_data(grade_out[347:284]));
  assign release_out[400:348] = '0;
  assign grade_out[400:348] = '0;
  assign equal = release_out == grade_out;
  // Both start with every register at 0 and take the same inputs, the
  // resets included
  always_comb assert (equal);
endmodule
