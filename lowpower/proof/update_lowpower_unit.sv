// ============================================================================
// update_lowpower_unit.sv
// The low-power extrinsic update for the proof
// ============================================================================

module update_lowpower_unit
  import sundress_pkg::*;
#(
  parameter bit FUNCTIONAL = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                siso_valid,
  input  logic [TAG_BITS-1:0] siso_tag,
  input  logic [127:0]        siso_extrinsic,
  input  logic [95:0]         siso_apriori,
  input  logic [15:0]         siso_channel_sign,
  output logic                update_valid,
  output logic [1:0]          update_axis,
  output logic [7:0]          update_row,
  output logic                update_half,
  output logic [7:0][7:0]     update_position_data,
  output logic                hd_out_valid,
  output logic [31:0]         hd_out_data,
  output logic                pair_done,
  output logic [15:0]         corrected_flips,
  output logic                frame_failed
);

  logic unit_test_mode;

  assign unit_test_mode = FUNCTIONAL ? 1'b0 : test_mode;

  extrinsic_update u_extrinsic_update (
    .clk, .rst_n,
    .test_mode (unit_test_mode),
    .siso_valid, .siso_tag, .siso_extrinsic, .siso_apriori, .siso_channel_sign,
    .update_valid, .update_axis, .update_row, .update_half, .update_position_data,
    .update_first            (),
    .update_position_channel (),
    .hd_out_valid, .hd_out_data, .pair_done, .corrected_flips, .frame_failed
  );

endmodule
