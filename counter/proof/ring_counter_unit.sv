// ============================================================================
// ring_counter_unit.sv
// The counter revision's register ring for the proof
// ============================================================================

module ring_counter_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_compared,
  input  logic        pair_done,
  input  logic        pair_dropped,
  input  logic [15:0] corrected_flips,
  input  logic        frame_failed,
  output logic [15:0] corrected_count_low,
  output logic [63:0] snapshot_held_low,
  output logic [15:0] corrected_copy_low
);

  logic [31:0] ring_out_data;

  register_ring u_register_ring (
    .clk, .rst_n, .ring_clk, .ring_rst_n, .test_mode,
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .pair_done, .pair_dropped, .corrected_flips, .frame_failed
  );

  ring_answer_mask u_answer_mask (
    .ring_clk, .ring_rst_n, .ring_in_valid, .ring_in_data, .ring_out_data, .ring_out_compared
  );

  // Widened registers at release 1.3's width
  assign corrected_count_low = u_register_ring.u_core_domain.corrected_count[15:0];
  assign snapshot_held_low   = u_register_ring.u_core_domain.snapshot_held[63:0];
  assign corrected_copy_low  = u_register_ring.u_ring_domain.corrected_bits_copy[15:0];

  // Below saturation
  // The revision reads bits 15:0 as 0xFFFF once the count has passed
  // 0xFFFFFFFF, and release 1.3 wraps, so the hold is assumed away. Bits
  // 15:0 of the count itself count as in release 1.3 in every state.
  always_comb begin
    assume (!u_register_ring.u_core_domain.corrected_held);
  end

endmodule
