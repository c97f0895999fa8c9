// ============================================================================
// siso_lowpower_unit.sv
// The low-power SISO and update, as wired at the top
// ============================================================================

module siso_lowpower_unit
  import sundress_pkg::*;
#(
  parameter bit FUNCTIONAL = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                in_valid,
  input  logic                in_hamming,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [63:0]         in_channel,
  input  logic [63:0]         in_extrinsic_a,
  input  logic [63:0]         in_extrinsic_b,
  output logic                update_valid,
  output logic [1:0]          update_axis,
  output logic [7:0]          update_row,
  output logic                update_half,
  output logic [7:0][7:0]     update_position_data,
  output logic                hd_out_valid,
  output logic [31:0]         hd_out_data,
  output logic                pair_done,
  output logic [15:0]         corrected_flips,
  output logic                frame_failed,
  output logic [15:0][3:0]    seen_scaled,
  output logic [15:0]         seen_decision
);

  logic unit_test_mode;

  assign unit_test_mode = FUNCTIONAL ? 1'b0 : test_mode;

  logic                siso_out_valid;
  logic [TAG_BITS-1:0] siso_out_tag;
  logic [15:0][3:0]    siso_out_scaled;
  logic [15:0]         siso_out_decision;
  logic [15:0][3:0]    siso_out_channel;
  logic [15:0]         siso_out_channel_sign;

  component_siso #(
    .TAG_BITS (TAG_BITS)
  ) u_component_siso (
    .clk, .rst_n, .test_mode(unit_test_mode), .in_valid, .in_hamming, .in_tag, .in_channel, .in_extrinsic_a, .in_extrinsic_b,
    .out_valid        (siso_out_valid),
    .out_tag          (siso_out_tag),
    .out_scaled       (siso_out_scaled),
    .out_decision     (siso_out_decision),
    .out_channel      (siso_out_channel),
    .out_channel_sign (siso_out_channel_sign)
  );

  // The first pass's channel outputs have no partner in release 1.1 and are
  // kept only so that their gates still clock a register.
  (* keep *) logic             update_first;
  (* keep *) logic [7:0][7:0]  update_position_channel;

  extrinsic_update u_extrinsic_update (
    .clk, .rst_n, .test_mode(unit_test_mode),
    .siso_valid        (siso_out_valid),
    .siso_tag          (siso_out_tag),
    .siso_scaled       (siso_out_scaled),
    .siso_decision     (siso_out_decision),
    .siso_channel      (siso_out_channel),
    .siso_channel_sign (siso_out_channel_sign),
    .update_valid, .update_axis, .update_row, .update_half, .update_first, .update_position_data, .update_position_channel,
    .hd_out_valid, .hd_out_data, .pair_done, .corrected_flips, .frame_failed
  );

  // Scaled extrinsic and decision while the update reads them
  assign seen_scaled   = siso_out_valid ? u_extrinsic_update.scaled : '0;
  assign seen_decision = siso_out_valid ? u_extrinsic_update.decision : '0;

endmodule
