// ===========================================================================
// register_ring.sv
// Register ring node with its clock crossings (counter revision)
// ===========================================================================
// Against release 1.3: the held snapshot is 80 bits wide, and the ring
// domain takes test_mode for the clock gates of the CORRECTED_BITS_HI latch.

module register_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        pair_done,
  input  logic        pair_dropped,
  input  logic [15:0] corrected_flips,
  input  logic        frame_failed
);

  logic        snapshot_request;
  logic        snapshot_request_sync;
  logic [79:0] snapshot_held;
  logic        snapshot_ack;
  logic        snapshot_ack_sync;
  logic        clear_request;
  logic        clear_request_sync;
  logic        clear_ack;
  logic        clear_ack_sync;

  // ------------------------------------------------------------------------
  // Core domain
  // ------------------------------------------------------------------------
  register_ring_core u_core_domain (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .pair_done          (pair_done),
    .pair_dropped       (pair_dropped),
    .corrected_flips    (corrected_flips),
    .frame_failed       (frame_failed),
    .snapshot_request   (snapshot_request),
    .snapshot_held      (snapshot_held),
    .snapshot_ack_sync  (snapshot_ack_sync),
    .clear_request_sync (clear_request_sync),
    .clear_ack          (clear_ack)
  );

  sync_2ff u_snapshot_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  sync_2ff u_clear_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_request),
    .q     (clear_request_sync)
  );

  // ------------------------------------------------------------------------
  // Ring domain
  // ------------------------------------------------------------------------
  register_ring_node u_ring_domain (
    .ring_clk              (ring_clk),
    .test_mode             (test_mode),
    .ring_rst_n            (ring_rst_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .snapshot_request_sync (snapshot_request_sync),
    .snapshot_held         (snapshot_held),
    .snapshot_ack          (snapshot_ack),
    .clear_request         (clear_request),
    .clear_ack_sync        (clear_ack_sync)
  );

  sync_2ff u_snapshot_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  sync_2ff u_clear_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (clear_ack),
    .q     (clear_ack_sync)
  );

endmodule
