// ============================================================================
// sundress_tpd.sv
// Product-code decoder top level (low-power revision)
// ============================================================================
// Against release 1.1: the first pass's channel LLRs and its flag go from
// the extrinsic update through the write rotator to the cube store, which
// writes each word of that pass once on port B. As in the speed grade, the
// SISO hands the update the scaled extrinsic and the decision.

module sundress_tpd
  import sundress_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        llr_in_valid,
  input  logic        llr_in_first,
  input  logic [31:0] llr_in_data,
  output logic        llr_in_ready,

  output logic        hd_out_valid,
  output logic [31:0] hd_out_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched into the netlist after the floorplan
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  logic       pair_start;
  logic       pair_dropped;
  logic       pair_done;
  logic       start_window;
  logic       write_done;
  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic [1:0] issue_axis;
  logic [7:0] issue_row;
  logic       issue_half;

  sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pair_start   (pair_start),
    .start_window (start_window),
    .write_done   (write_done),
    .issue_valid  (issue_valid),
    .issue_first  (issue_first),
    .issue_last   (issue_last),
    .issue_axis   (issue_axis),
    .issue_row    (issue_row),
    .issue_half   (issue_half)
  );

  // ------------------------------------------------------------------------
  // Input buffer
  // ------------------------------------------------------------------------

  logic [31:0] frame0_data;
  logic [31:0] frame1_data;

  input_buffer u_input_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .llr_in_valid (llr_in_valid),
    .llr_in_first (llr_in_first),
    .llr_in_data  (llr_in_data),
    .llr_in_ready (llr_in_ready),
    .start_window (start_window),
    .pair_start   (pair_start),
    .pair_dropped (pair_dropped),
    .issue_valid  (issue_valid),
    .issue_first  (issue_first),
    .issue_row    (issue_row),
    .issue_half   (issue_half),
    .frame0_data  (frame0_data),
    .frame1_data  (frame1_data)
  );

  // ------------------------------------------------------------------------
  // Cube store and crossbar
  // ------------------------------------------------------------------------

  logic [7:0][31:0] bank_data;
  logic             channel_valid;
  logic [7:0]       channel_row;
  logic             channel_half;
  logic [7:0][7:0]  channel_data;
  logic             update_valid;
  logic [1:0]       update_axis;
  logic [7:0]       update_row;
  logic             update_half;
  logic             update_first;
  logic [7:0][7:0]  update_position_data;
  logic [7:0][7:0]  update_position_channel;
  logic [7:0][7:0]  update_bank_data;
  logic [7:0][7:0]  update_bank_channel;

  assign write_done = update_valid && update_half && update_row == 8'hff;

  cube_store u_cube_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .issue_valid   (issue_valid),
    .issue_first   (issue_first),
    .issue_axis    (issue_axis),
    .issue_row     (issue_row),
    .issue_half    (issue_half),
    .channel_valid (channel_valid),
    .channel_row   (channel_row),
    .channel_half  (channel_half),
    .channel_data  (channel_data),
    .update_valid  (update_valid),
    .update_axis   (update_axis),
    .update_row    (update_row),
    .update_half   (update_half),
    .update_first  (update_first),
    .update_data   (update_bank_data),
    .update_channel (update_bank_channel),
    .bank_data     (bank_data)
  );

  logic                siso_in_valid;
  logic                siso_in_hamming;
  logic [TAG_BITS-1:0] siso_in_tag;
  logic [63:0]         siso_in_channel;
  logic [63:0]         siso_in_extrinsic_a;
  logic [63:0]         siso_in_extrinsic_b;

  access_crossbar u_access_crossbar (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .issue_valid          (issue_valid),
    .issue_first          (issue_first),
    .issue_last           (issue_last),
    .issue_axis           (issue_axis),
    .issue_row            (issue_row),
    .issue_half           (issue_half),
    .bank_data            (bank_data),
    .frame0_data          (frame0_data),
    .frame1_data          (frame1_data),
    .channel_valid        (channel_valid),
    .channel_row          (channel_row),
    .channel_half         (channel_half),
    .channel_data         (channel_data),
    .siso_valid           (siso_in_valid),
    .siso_hamming         (siso_in_hamming),
    .siso_tag             (siso_in_tag),
    .siso_channel         (siso_in_channel),
    .siso_extrinsic_a     (siso_in_extrinsic_a),
    .siso_extrinsic_b     (siso_in_extrinsic_b),
    .update_row           (update_row),
    .update_position_data    (update_position_data),
    .update_position_channel (update_position_channel),
    .update_bank_data        (update_bank_data),
    .update_bank_channel     (update_bank_channel)
  );

  // ------------------------------------------------------------------------
  // SISO and extrinsic update
  // ------------------------------------------------------------------------

  logic                siso_out_valid;
  logic [TAG_BITS-1:0] siso_out_tag;
  logic [15:0][3:0]    siso_out_scaled;
  logic [15:0]         siso_out_decision;
  logic [15:0][3:0]    siso_out_channel;
  logic [15:0]         siso_out_channel_sign;
  logic [15:0]         corrected_flips;
  logic                frame_failed;

  component_siso #(
    .TAG_BITS (TAG_BITS)
  ) u_component_siso (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .in_valid         (siso_in_valid),
    .in_hamming       (siso_in_hamming),
    .in_tag           (siso_in_tag),
    .in_channel       (siso_in_channel),
    .in_extrinsic_a   (siso_in_extrinsic_a),
    .in_extrinsic_b   (siso_in_extrinsic_b),
    .out_valid        (siso_out_valid),
    .out_tag          (siso_out_tag),
    .out_scaled       (siso_out_scaled),
    .out_decision     (siso_out_decision),
    .out_channel      (siso_out_channel),
    .out_channel_sign (siso_out_channel_sign)
  );

  extrinsic_update u_extrinsic_update (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .siso_valid           (siso_out_valid),
    .siso_tag             (siso_out_tag),
    .siso_scaled          (siso_out_scaled),
    .siso_decision        (siso_out_decision),
    .siso_channel         (siso_out_channel),
    .siso_channel_sign    (siso_out_channel_sign),
    .update_valid         (update_valid),
    .update_axis          (update_axis),
    .update_row           (update_row),
    .update_half          (update_half),
    .update_first         (update_first),
    .update_position_data (update_position_data),
    .update_position_channel (update_position_channel),
    .hd_out_valid         (hd_out_valid),
    .hd_out_data          (hd_out_data),
    .pair_done            (pair_done),
    .corrected_flips      (corrected_flips),
    .frame_failed         (frame_failed)
  );

  // ------------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------------

  register_ring u_register_ring (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_core_rst_n),
    .test_mode       (test_mode),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .pair_done       (pair_done),
    .pair_dropped    (pair_dropped),
    .corrected_flips (corrected_flips),
    .frame_failed    (frame_failed)
  );

endmodule
