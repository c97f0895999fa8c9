// ===========================================================================
// register_ring_core.sv
// Core-domain counters and crossing handshake halves (counter revision)
// ===========================================================================
// Against release 1.3: CORRECTED_BITS counts in 32 bits and holds at
// 0xFFFFFFFF until a CLEAR or a core reset, and the held snapshot carries its
// bits 31:16 as bits 79:64. The new bits stand under the existing count and
// snapshot gates.

module register_ring_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        pair_done,
  input  logic        pair_dropped,
  input  logic [15:0] corrected_flips,
  input  logic        frame_failed,

  output logic        snapshot_request,
  output logic [79:0] snapshot_held,
  input  logic        snapshot_ack_sync,

  input  logic        clear_request_sync,
  output logic        clear_ack
);

  logic [15:0] pair_count;
  logic [15:0] drop_count;
  logic [31:0] corrected_count;
  logic [5:0]  corrected_tail;
  logic        corrected_carry;
  logic        corrected_held;
  logic [15:0] failed_count;
  logic [4:0]  flip_total;
  logic        clear_now;
  logic        capture;
  logic        failed_held;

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

  // CORRECTED_BITS adds up to 16 a beat and holds at 0xFFFFFFFF until a
  // CLEAR or a core reset. Bits 15:0 count as in release 1.3 and the high
  // half takes their carry, which needs only bits 4:0 of the sum because a
  // beat adds at most 16. A carry out of 0xFFFF in the high half sets
  // corrected_held instead, which reads bits 15:0 as 0xFFFF from then on,
  // so the count's own low bits and their logic stay release 1.3's.
  assign corrected_tail  = {1'b0, corrected_count[4:0]} + {1'b0, flip_total};
  assign corrected_carry = (&corrected_count[15:5]) & corrected_tail[5];

  // FAILED_FRAMES holds at 0xFFFF until a CLEAR or a core reset. The hold
  // gates the increment alone: the clear branch loads the pulse of its own
  // cycle also when the count was held.
  assign failed_held = &failed_count;

  // The counters change only on a CLEAR or a counted event, so their gate
  // opens on exactly those. A held FAILED_FRAMES stays under an open gate
  // and keeps its value by the hold term.
  logic count_event;
  logic count_clk;

  assign count_event = clear_now | pair_done | pair_dropped | (|corrected_flips) | frame_failed;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_event),
    .test_mode (test_mode),
    .gated_clk (count_clk)
  );

  // A pulse in the cycle of a clear is counted after the clear, so no pair is
  // lost from the new count.
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count      <= 16'd0;
      drop_count      <= 16'd0;
      corrected_count <= 32'd0;
      corrected_held  <= 1'b0;
      failed_count    <= 16'd0;
    end else if (clear_now) begin
      pair_count      <= {15'd0, pair_done};
      drop_count      <= {15'd0, pair_dropped};
      corrected_count <= {27'd0, flip_total};
      corrected_held  <= 1'b0;
      failed_count    <= {15'd0, frame_failed};
    end else begin
      pair_count      <= pair_count + {15'd0, pair_done};
      drop_count      <= drop_count + {15'd0, pair_dropped};
      corrected_count[15:0] <= corrected_count[15:0] + {11'd0, flip_total};
      failed_count    <= failed_count + {15'd0, frame_failed & ~failed_held};
      if (corrected_carry && !corrected_held) begin
        if (&corrected_count[31:16]) begin
          corrected_held <= 1'b1;
        end else begin
          corrected_count[31:16] <= corrected_count[31:16] + 16'd1;
        end
      end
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
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (capture && rst_n),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_held <= {corrected_count[31:16], failed_count, corrected_count[15:0] | {16{corrected_held}},
                      drop_count, pair_count};
  end

endmodule
