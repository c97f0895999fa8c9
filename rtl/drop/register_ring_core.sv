// ===========================================================================
// register_ring_core.sv
// Core-domain counters and crossing handshake halves (final revision)
// ===========================================================================

module register_ring_core (
  input  logic        clk,
  input  logic        rst_n,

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

  logic [15:0] pair_count;
  logic [15:0] drop_count;
  logic [15:0] corrected_count;
  logic [15:0] failed_count;
  logic [4:0]  flip_total;
  logic        clear_now;
  logic        capture;

  // ------------------------------------------------------------------------
  // CLEAR from the ring
  // ------------------------------------------------------------------------
  assign clear_now = clear_request_sync & ~clear_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_request_sync;
    end
  end

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------
  always_comb begin
    flip_total = 5'd0;
    for (int z = 0; z < 16; z++) begin
      flip_total = flip_total + 5'(corrected_flips[z]);
    end
  end

  // A pulse in the cycle of a clear is counted after the clear, so no pair is
  // lost from the new count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count      <= 16'd0;
      drop_count      <= 16'd0;
      corrected_count <= 16'd0;
      failed_count    <= 16'd0;
    end else if (clear_now) begin
      pair_count      <= {15'd0, pair_done};
      drop_count      <= {15'd0, pair_dropped};
      corrected_count <= {11'd0, flip_total};
      failed_count    <= {15'd0, frame_failed};
    end else begin
      pair_count      <= pair_count + {15'd0, pair_done};
      drop_count      <= drop_count + {15'd0, pair_dropped};
      corrected_count <= corrected_count + {11'd0, flip_total};
      failed_count    <= failed_count + {15'd0, frame_failed};
    end
  end

  // ------------------------------------------------------------------------
  // Snapshot to the ring
  // ------------------------------------------------------------------------
  assign capture = ~snapshot_request & ~snapshot_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else if (capture) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_ack_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  // The held data has no reset, so a core reset never changes it while the
  // ring side may be loading it. The reset term only stops a capture in reset.
  always_ff @(posedge clk) begin
    if (capture && rst_n) begin
      snapshot_held <= {failed_count, corrected_count, drop_count, pair_count};
    end
  end

endmodule
