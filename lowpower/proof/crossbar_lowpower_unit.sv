// ============================================================================
// crossbar_lowpower_unit.sv
// The low-power crossbar for the proof
// ============================================================================

module crossbar_lowpower_unit
  import sundress_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                issue_valid,
  input  logic                issue_first,
  input  logic                issue_last,
  input  logic [1:0]          issue_axis,
  input  logic [7:0]          issue_row,
  input  logic                issue_half,
  input  logic [7:0][31:0]    bank_data,
  input  logic [31:0]         frame0_data,
  input  logic [31:0]         frame1_data,
  output logic                channel_valid,
  output logic [7:0]          channel_row,
  output logic                channel_half,
  output logic [7:0][7:0]     channel_data,
  output logic                siso_valid,
  output logic                siso_hamming,
  output logic [TAG_BITS-1:0] siso_tag,
  output logic [63:0]         siso_channel,
  output logic [63:0]         siso_extrinsic_a,
  output logic [63:0]         siso_extrinsic_b,
  input  logic [7:0]          update_row,
  input  logic [7:0][7:0]     update_position_data,
  input  logic [7:0][7:0]     update_position_channel,
  output logic [7:0][7:0]     update_bank_data,
  output logic [7:0][7:0]     update_bank_channel
);

  access_crossbar u_access_crossbar (
    .clk, .rst_n,
    .issue_valid, .issue_first, .issue_last, .issue_axis, .issue_row, .issue_half,
    .bank_data, .frame0_data, .frame1_data,
    .channel_valid, .channel_row, .channel_half, .channel_data,
    .siso_valid, .siso_hamming, .siso_tag, .siso_channel, .siso_extrinsic_a, .siso_extrinsic_b,
    .update_row, .update_position_data, .update_position_channel, .update_bank_data, .update_bank_channel
  );

endmodule
