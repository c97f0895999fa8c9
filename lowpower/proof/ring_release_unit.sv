// ============================================================================
// ring_release_unit.sv
// Release 1.1's ring counters for the proof
// ============================================================================

module ring_release_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pair_done,
  input  logic        pair_dropped,
  input  logic [15:0] corrected_flips,
  input  logic        frame_failed,
  output logic        snapshot_request,
  output logic [63:0] snapshot_held,
  input  logic        snapshot_ack_sync,
  input  logic        clear_request_sync,
  output logic        clear_ack
);

  // Release 1.1's counters have no clock gate and no test_mode
  register_ring_core u_register_ring_core (
    .clk, .rst_n,
    .pair_done, .pair_dropped, .corrected_flips, .frame_failed,
    .snapshot_request, .snapshot_held, .snapshot_ack_sync,
    .clear_request_sync, .clear_ack
  );

endmodule
