// ===========================================================================
// register_ring_node.sv
// Ring stage, register map and ring-side handshakes (counter revision)
// ===========================================================================
// Against release 1.3: IDENT reads 0x7D04. The ring copy of CORRECTED_BITS is
// 32 bits wide and loads from one snapshot. Every request to 0x10, read or
// write, latches bits 31:16 of the copy, which CORRECTED_BITS_HI (0x12, read
// only) answers; the latch clears only on a ring reset.

module register_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        snapshot_request_sync,
  input  logic [79:0] snapshot_held,
  output logic        snapshot_ack,

  output logic        clear_request,
  input  logic        clear_ack_sync
);

  localparam logic [3:0]  NODE_ID                 = 4'h6;
  localparam logic [15:0] IDENT_VALUE             = 16'h7D04;

  localparam logic [7:0]  ADDRESS_IDENT           = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL         = 8'h01;
  localparam logic [7:0]  ADDRESS_PAIR_COUNT      = 8'h02;
  localparam logic [7:0]  ADDRESS_DROP_COUNT      = 8'h03;
  localparam logic [7:0]  ADDRESS_SCRATCH         = 8'h04;
  localparam logic [7:0]  ADDRESS_CORRECTED_BITS  = 8'h10;
  localparam logic [7:0]  ADDRESS_FAILED_FRAMES   = 8'h11;
  localparam logic [7:0]  ADDRESS_CORRECTED_HI    = 8'h12;

  // ------------------------------------------------------------------------
  // Packet decode
  // ------------------------------------------------------------------------
  logic [3:0]  packet_node;
  logic        packet_response;
  logic        packet_write;
  logic [7:0]  packet_address;
  logic [15:0] packet_data;
  logic        answer;
  logic        write_control;
  logic        write_scratch;
  logic        clear_write;

  assign packet_node     = ring_in_data[31:28];
  assign packet_response = ring_in_data[27];
  assign packet_write    = ring_in_data[26];
  assign packet_address  = ring_in_data[23:16];
  assign packet_data     = ring_in_data[15:0];

  assign answer        = ring_rst_n & ring_in_valid & ~packet_response & (packet_node == NODE_ID);
  assign write_control = answer & packet_write & (packet_address == ADDRESS_CONTROL);
  assign write_scratch = answer & packet_write & (packet_address == ADDRESS_SCRATCH);
  assign clear_write   = write_control & packet_data[0];

  // ------------------------------------------------------------------------
  // SCRATCH
  // ------------------------------------------------------------------------
  logic [15:0] scratch;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      scratch <= 16'h0000;
    end else if (write_scratch) begin
      scratch <= packet_data;
    end
  end

  // ------------------------------------------------------------------------
  // CLEAR handshake
  // ------------------------------------------------------------------------
  // A write waits in clear_pending while the previous round trip finishes,
  // so a CLEAR written during a clear still clears the counts made since.
  logic clear_pending;
  logic clear_raise;
  logic clear_state;

  assign clear_raise = clear_pending & ~clear_request & ~clear_ack_sync;
  assign clear_state = clear_pending | clear_request;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clear_pending <= 1'b0;
    end else if (clear_write) begin
      clear_pending <= 1'b1;
    end else if (clear_raise) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clear_request <= 1'b0;
    end else if (clear_raise) begin
      clear_request <= 1'b1;
    end else if (clear_ack_sync) begin
      clear_request <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Counter copies
  // ------------------------------------------------------------------------
  logic [15:0] pair_count_copy;
  logic [15:0] drop_count_copy;
  logic [31:0] corrected_bits_copy;
  logic [15:0] failed_frames_copy;
  logic        snapshot_load;

  assign snapshot_load = snapshot_request_sync & ~snapshot_ack;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_sync;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pair_count_copy     <= 16'h0000;
      drop_count_copy     <= 16'h0000;
      corrected_bits_copy <= 32'h0000_0000;
      failed_frames_copy  <= 16'h0000;
    end else if (snapshot_load) begin
      pair_count_copy     <= snapshot_held[15:0];
      drop_count_copy     <= snapshot_held[31:16];
      corrected_bits_copy <= {snapshot_held[79:64], snapshot_held[47:32]};
      failed_frames_copy  <= snapshot_held[63:48];
    end
  end

  // ------------------------------------------------------------------------
  // CORRECTED_BITS_HI latch
  // ------------------------------------------------------------------------
  // A request to 0x10 answers bits 15:0 of the copy and latches bits 31:16
  // of the same copy on the same edge, so a later read of 0x12 gives the
  // same count whatever refresh comes between. Two gates of eight registers
  // each keep every gate within the library's fanout limit.
  logic        latch_hi;
  logic        latch_clk_low;
  logic        latch_clk_high;
  logic [15:0] corrected_bits_hi;

  assign latch_hi = answer & (packet_address == ADDRESS_CORRECTED_BITS);

  clock_gate u_hi_gate_low (
    .clk       (ring_clk),
    .enable    (latch_hi),
    .test_mode (test_mode),
    .gated_clk (latch_clk_low)
  );

  clock_gate u_hi_gate_high (
    .clk       (ring_clk),
    .enable    (latch_hi),
    .test_mode (test_mode),
    .gated_clk (latch_clk_high)
  );

  always_ff @(posedge latch_clk_low or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      corrected_bits_hi[7:0] <= 8'h00;
    end else begin
      corrected_bits_hi[7:0] <= corrected_bits_copy[23:16];
    end
  end

  always_ff @(posedge latch_clk_high or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      corrected_bits_hi[15:8] <= 8'h00;
    end else begin
      corrected_bits_hi[15:8] <= corrected_bits_copy[31:24];
    end
  end

  // ------------------------------------------------------------------------
  // Response value after the write
  // ------------------------------------------------------------------------
  logic [15:0] response_data;

  always_comb begin
    case (packet_address)
      ADDRESS_IDENT:          response_data = IDENT_VALUE;
      ADDRESS_CONTROL:        response_data = {15'd0, clear_write | clear_state};
      ADDRESS_PAIR_COUNT:     response_data = pair_count_copy;
      ADDRESS_DROP_COUNT:     response_data = drop_count_copy;
      ADDRESS_SCRATCH:        response_data = write_scratch ? packet_data : scratch;
      ADDRESS_CORRECTED_BITS: response_data = corrected_bits_copy[15:0];
      ADDRESS_FAILED_FRAMES:  response_data = failed_frames_copy;
      ADDRESS_CORRECTED_HI:   response_data = corrected_bits_hi;
      default:                response_data = 16'h0000;
    endcase
  end

  // ------------------------------------------------------------------------
  // Forwarding stage
  // ------------------------------------------------------------------------
  // No reset here, so a reset of this node never drops or corrupts packets
  // for the other nodes.
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    if (answer) begin
      ring_out_data <= {ring_in_data[31:28], 1'b1, ring_in_data[26:16], response_data};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
