// ===========================================================================
// ring_pair.sv
// Register ring against one with a mutated CLEAR acknowledge synchronizer
// ===========================================================================

module ring_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic        pair_done,
  input  logic        pair_dropped,
  input  logic [15:0] corrected_flips,
  input  logic        frame_failed
);

  // -------------------------------------------------------------------------
  // Reset synchronizers, shared
  // -------------------------------------------------------------------------
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (1'b0),
    .rst_n_out (ring_core_rst_n)
  );

  // -------------------------------------------------------------------------
  // Design and mutated copies
  // -------------------------------------------------------------------------
  logic        design_valid;
  logic [31:0] design_data;
  logic        mutant_valid;
  logic [31:0] mutant_data;

  register_ring u_design (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_core_rst_n),
    .test_mode       (1'b0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (design_valid),
    .ring_out_data   (design_data),
`ifdef LEVEL_FINAL
    .corrected_flips (corrected_flips),
    .frame_failed    (frame_failed),
`endif
    .pair_done       (pair_done),
    .pair_dropped    (pair_dropped)
  );

  register_ring_mutant u_mutant (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_core_rst_n),
    .test_mode       (1'b0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (mutant_valid),
    .ring_out_data   (mutant_data),
`ifdef LEVEL_FINAL
    .corrected_flips (corrected_flips),
    .frame_failed    (frame_failed),
`endif
    .pair_done       (pair_done),
    .pair_dropped    (pair_dropped)
  );

  // -------------------------------------------------------------------------
  // Every output equal
  // -------------------------------------------------------------------------
  always_comb begin
    assert (design_valid == mutant_valid);
    assert (design_data == mutant_data);
  end

  // -------------------------------------------------------------------------
  // Induction lemmas
  // -------------------------------------------------------------------------
  // Left out where a run must fail on the outputs alone
`ifndef OUTPUTS_ONLY
  // ring_clk edges since the ring domain entered reset, up to 3
  logic [1:0] reset_age;

  always_ff @(posedge ring_clk) begin
    if (ring_core_rst_n) begin
      reset_age <= 2'd0;
    end else if (reset_age != 2'd3) begin
      reset_age <= reset_age + 2'd1;
    end
  end

  // Every register but the mutated flop is equal in the two copies
  always_comb begin
    assert (u_design.u_core_domain.clear_ack == u_mutant.u_core_domain.clear_ack);
    assert (u_design.u_core_domain.pair_count == u_mutant.u_core_domain.pair_count);
    assert (u_design.u_core_domain.drop_count == u_mutant.u_core_domain.drop_count);
    assert (u_design.u_core_domain.snapshot_request == u_mutant.u_core_domain.snapshot_request);
    assert (u_design.u_core_domain.snapshot_held == u_mutant.u_core_domain.snapshot_held);
    assert (u_design.u_snapshot_ack_sync.meta == u_mutant.u_snapshot_ack_sync.meta);
    assert (u_design.u_snapshot_ack_sync.stable == u_mutant.u_snapshot_ack_sync.stable);
    assert (u_design.u_clear_request_sync.meta == u_mutant.u_clear_request_sync.meta);
    assert (u_design.u_clear_request_sync.stable == u_mutant.u_clear_request_sync.stable);
    assert (u_design.u_snapshot_request_sync.meta == u_mutant.u_snapshot_request_sync.meta);
    assert (u_design.u_snapshot_request_sync.stable == u_mutant.u_snapshot_request_sync.stable);
    assert (u_design.u_clear_ack_sync.stable == u_mutant.u_clear_ack_sync.stable);
    assert (u_design.u_ring_domain.scratch == u_mutant.u_ring_domain.scratch);
    assert (u_design.u_ring_domain.clear_pending == u_mutant.u_ring_domain.clear_pending);
    assert (u_design.u_ring_domain.clear_request == u_mutant.u_ring_domain.clear_request);
    assert (u_design.u_ring_domain.snapshot_ack == u_mutant.u_ring_domain.snapshot_ack);
    assert (u_design.u_ring_domain.pair_count_copy == u_mutant.u_ring_domain.pair_count_copy);
    assert (u_design.u_ring_domain.drop_count_copy == u_mutant.u_ring_domain.drop_count_copy);
`ifdef LEVEL_FINAL
    assert (u_design.u_core_domain.corrected_count == u_mutant.u_core_domain.corrected_count);
    assert (u_design.u_core_domain.failed_count == u_mutant.u_core_domain.failed_count);
    assert (u_design.u_ring_domain.corrected_bits_copy == u_mutant.u_ring_domain.corrected_bits_copy);
    assert (u_design.u_ring_domain.failed_frames_copy == u_mutant.u_ring_domain.failed_frames_copy);
`endif
    if (ring_core_rst_n) begin
      assert (u_design.u_clear_ack_sync.meta == u_mutant.u_clear_ack_sync.meta);
    end
  end

  // One ring_clk edge into a ring reset the CLEAR request has been low for
  // more than three clk edges, so the acknowledge and the unreset flop are 0.
  always_comb begin
    if (!ring_core_rst_n && reset_age != 2'd0) begin
      assert (u_design.u_clear_request_sync.meta == 1'b0);
      assert (u_design.u_clear_request_sync.stable == 1'b0);
      assert (u_design.u_core_domain.clear_ack == 1'b0);
      assert (u_mutant.u_clear_ack_sync.meta == 1'b0);
    end
  end
`endif

endmodule
