// ============================================================================
// extrinsic_update.sv
// Extrinsic scaling, write-back format and decision output (low-power
// revision)
// ============================================================================
// Against release 1.1: the scaled extrinsic and the decision come registered
// from the SISO, as in the speed grade; the first pass's channel LLRs, also
// registered by the SISO, go to the write-back beside the extrinsic, so that
// the cube store writes each word once in that pass; the frame registers and
// the decision beat register stand under clock gates.

module extrinsic_update
  import sundress_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                siso_valid,
  input  logic [TAG_BITS-1:0] siso_tag,
  input  logic [15:0][3:0]    siso_scaled,
  input  logic [15:0]         siso_decision,
  input  logic [15:0][3:0]    siso_channel,
  input  logic [15:0]         siso_channel_sign,

  output logic                update_valid,
  output logic [1:0]          update_axis,
  output logic [7:0]          update_row,
  output logic                update_half,
  output logic                update_first,
  output logic [7:0][7:0]     update_position_data,
  output logic [7:0][7:0]     update_position_channel,

  output logic                hd_out_valid,
  output logic [31:0]         hd_out_data,
  output logic                pair_done,
  output logic [15:0]         corrected_flips,
  output logic                frame_failed
);

  row_tag_t tag;

  assign tag = row_tag_t'(siso_tag);

  // ------------------------------------------------------------------------
  // Scaled extrinsic and decision, registered by the SISO
  // ------------------------------------------------------------------------

  logic [15:0][3:0] scaled;
  logic [15:0]      decision;

  assign scaled   = siso_scaled;
  assign decision = siso_decision;

  // ------------------------------------------------------------------------
  // Frame realignment and half-row writes
  // ------------------------------------------------------------------------

  logic [15:0][3:0] frame0_q;
  logic [15:0][3:0] frame1_q;
  logic [7:0][3:0]  frame0_half1_q;
  logic             write_row;
  logic             frame0_beat;
  logic             first_pass;
  logic             half0_write;

  assign write_row   = siso_valid && !tag.last && tag.frame;
  assign frame0_beat = siso_valid && !tag.last && !tag.frame;
  assign first_pass  = tag.spare[0];
  assign half0_write = update_valid && !update_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_half  <= 1'b0;
    end else begin
      update_valid <= write_row || (update_valid && !update_half);
      update_half  <= !write_row && update_valid && !update_half;
    end
  end

  // Each frame register group loads in one of the two cycles of a row, so
  // it stands under a gate whose enable is its own load condition.
  logic frame0_clk;
  logic frame1_clk;
  logic half1_clk;

  clock_gate u_frame0_gate (
    .clk       (clk),
    .enable    (frame0_beat),
    .test_mode (test_mode),
    .gated_clk (frame0_clk)
  );

  clock_gate u_frame1_gate (
    .clk       (clk),
    .enable    (write_row),
    .test_mode (test_mode),
    .gated_clk (frame1_clk)
  );

  clock_gate u_half1_gate (
    .clk       (clk),
    .enable    (half0_write),
    .test_mode (test_mode),
    .gated_clk (half1_clk)
  );

  always_ff @(posedge frame0_clk) begin
    frame0_q <= scaled;
  end

  always_ff @(posedge frame1_clk) begin
    frame1_q     <= scaled;
    update_axis  <= tag.axis;
    update_row   <= tag.row;
    update_first <= first_pass;
  end

  always_ff @(posedge half1_clk) begin
    frame0_half1_q <= frame0_q[15:8];
  end

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      if (update_half) begin
        update_position_data[position] = {frame1_q[8 + position], frame0_half1_q[position]};
      end else begin
        update_position_data[position] = {frame1_q[position], frame0_q[position]};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Channel LLRs of the first pass
  // ------------------------------------------------------------------------

  // The SISO registers the first pass's channel LLRs, and holds them between
  // first-pass rows. These registers load only in that pass, under gates of
  // their own.
  logic [15:0][3:0] channel0_q;
  logic [15:0][3:0] channel1_q;
  logic [7:0][3:0]  channel0_half1_q;
  logic [15:0][3:0] channel;
  logic             channel0_clk;
  logic             channel1_clk;
  logic             channel_half1_clk;

  assign channel = siso_channel;

  clock_gate u_channel0_gate (
    .clk       (clk),
    .enable    (frame0_beat && first_pass),
    .test_mode (test_mode),
    .gated_clk (channel0_clk)
  );

  clock_gate u_channel1_gate (
    .clk       (clk),
    .enable    (write_row && first_pass),
    .test_mode (test_mode),
    .gated_clk (channel1_clk)
  );

  clock_gate u_channel_half1_gate (
    .clk       (clk),
    .enable    (half0_write && update_first),
    .test_mode (test_mode),
    .gated_clk (channel_half1_clk)
  );

  always_ff @(posedge channel0_clk) begin
    channel0_q <= channel;
  end

  always_ff @(posedge channel1_clk) begin
    channel1_q <= channel;
  end

  always_ff @(posedge channel_half1_clk) begin
    channel0_half1_q <= channel0_q[15:8];
  end

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      if (update_half) begin
        update_position_channel[position] = {channel1_q[8 + position], channel0_half1_q[position]};
      end else begin
        update_position_channel[position] = {channel1_q[position], channel0_q[position]};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Frame check, last pass
  // ------------------------------------------------------------------------

  // Beats come in (y, x, frame) order, so the running x syndromes of both
  // frames sit in a shift of two entries and the running y parities in a
  // shift of 32. The head of each shift belongs to the beat in hand. Row 0 of
  // a frame restarts every sum, so the shifts need no reset and realign by
  // themselves after a core reset.
  logic             check_beat;
  logic [3:0]       beat_x;
  logic [3:0]       beat_y;
  logic [15:0][4:0] x_syndrome;
  logic [15:0]      y_parity;
  logic             x_fail;
  logic             y_fail;
  logic             failed;
  logic             uncorrected;
  logic             check_clk;
  logic [15:0][4:0] x_syndrome_q [2];
  logic [15:0]      y_parity_q   [32];
  logic [1:0]       failed_q;

  assign check_beat = siso_valid && tag.last;
  assign beat_y     = tag.row[7:4];
  assign beat_x     = tag.row[3:0];

  always_comb begin
    for (int z = 0; z < 16; z++) begin
      x_syndrome[z] = (beat_x == 4'd0) ? 5'd0 : x_syndrome_q[0][z];
      if (decision[z]) begin
        x_syndrome[z] = x_syndrome[z] ^ {1'b1, beat_x};
      end
    end
    y_parity    = (beat_y == 4'd0) ? 16'd0 : y_parity_q[0];
    y_parity    = y_parity ^ decision;
    x_fail      = beat_x == 4'd15 && (|x_syndrome);
    y_fail      = beat_y == 4'd15 && (|y_parity);
    failed      = (tag.row == 8'h00) ? 1'b0 : failed_q[0];
    failed      = failed | x_fail | y_fail;
    uncorrected = tag.row == 8'hff && failed;
  end

  clock_gate u_check_gate (
    .clk       (clk),
    .enable    (check_beat),
    .test_mode (test_mode),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    x_syndrome_q[0] <= x_syndrome_q[1];
    x_syndrome_q[1] <= x_syndrome;
    for (int entry = 0; entry < 31; entry++) begin
      y_parity_q[entry] <= y_parity_q[entry + 1];
    end
    y_parity_q[31] <= y_parity;
    failed_q <= {failed, failed_q[1]};
  end

  // ------------------------------------------------------------------------
  // Decision beats, last pass
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_out_valid    <= 1'b0;
      pair_done       <= 1'b0;
      corrected_flips <= '0;
      frame_failed    <= 1'b0;
    end else begin
      hd_out_valid    <= check_beat;
      pair_done       <= check_beat && tag.frame && tag.row == 8'hff;
      corrected_flips <= check_beat ? decision ^ siso_channel_sign : 16'd0;
      frame_failed    <= check_beat && uncorrected;
    end
  end

  // The decision beat register loads only on a last-pass beat, under a gate
  // of its own; hd_out_valid stays on the free clock.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (check_beat),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_out_data <= '0;
    end else begin
      hd_out_data <= {6'd0, uncorrected, tag.row, tag.frame, decision};
    end
  end

endmodule
