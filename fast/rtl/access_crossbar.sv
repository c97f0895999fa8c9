// ============================================================================
// access_crossbar.sv
// Read, write and channel rotators around the SISO (125 MHz speed grade)
// ============================================================================
// The speed grade's crossbar has release 1.1's function cycle for cycle. The
// read stage's selects (rotation, first, axis, valid, half and the frame-1
// slot) are held in one copy for each output group, so that each copy can
// stand at its group: one group for each read position, which takes bank
// word position + rotation for both frames, and one for each bank of the
// channel rotator. The rotation copies are loaded from stage 1's row, so the
// rotation's adder stands before the register and not in the read stage.

module access_crossbar
  import sundress_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             issue_valid,
  input  logic             issue_first,
  input  logic             issue_last,
  input  logic [1:0]       issue_axis,
  input  logic [7:0]       issue_row,
  input  logic             issue_half,

  input  logic [7:0][31:0] bank_data,
  input  logic [31:0]      frame0_data,
  input  logic [31:0]      frame1_data,

  output logic             channel_valid,
  output logic [7:0]       channel_row,
  output logic             channel_half,
  output logic [7:0][7:0]  channel_data,

  output logic                siso_valid,
  output logic                siso_hamming,
  output logic [TAG_BITS-1:0] siso_tag,
  output logic [63:0]         siso_channel,
  output logic [63:0]         siso_extrinsic_a,
  output logic [63:0]         siso_extrinsic_b,

  input  logic [7:0]       update_row,
  input  logic [7:0][7:0]  update_position_data,
  output logic [7:0][7:0]  update_bank_data
);

  // ------------------------------------------------------------------------
  // Read tags in flight
  // ------------------------------------------------------------------------

  // Stage 0 is the bank address, stage 2 the capture register
  logic [2:0]      tag_valid_q;
  logic [2:0]      tag_first_q;
  logic [2:0]      tag_last_q;
  logic [2:0][1:0] tag_axis_q;
  logic [2:0][7:0] tag_row_q;
  logic [2:0]      tag_half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_first_q <= {tag_first_q[1:0], issue_first};
    tag_last_q  <= {tag_last_q[1:0], issue_last};
    tag_axis_q  <= {tag_axis_q[1:0], issue_axis};
    tag_row_q   <= {tag_row_q[1:0], issue_row};
    tag_half_q  <= {tag_half_q[1:0], issue_half};
  end

  logic       read_valid;
  logic       read_first;
  logic       read_last;
  logic [1:0] read_axis;
  logic [7:0] read_row;
  logic       read_half;

  assign read_valid    = tag_valid_q[2];
  assign read_first    = tag_first_q[2];
  assign read_last     = tag_last_q[2];
  assign read_axis     = tag_axis_q[2];
  assign read_row      = tag_row_q[2];
  assign read_half     = tag_half_q[2];

  // ------------------------------------------------------------------------
  // Select copies, one set for each output group
  // ------------------------------------------------------------------------

  // Each equals row_rotation(tag_row_q[2]), tag_first_q[2], tag_axis_q[2],
  // tag_valid_q[2], tag_half_q[2] or frame1_due_q in every cycle.
  logic [7:0][2:0] position_rotation_q;
  logic [7:0]      position_first_q;
  logic [7:0][1:0] position_axis_q;
  logic [7:0]      position_valid_q;
  logic [7:0]      position_half_q;
  logic [7:0]      position_due_q;
  logic [7:0][2:0] bank_rotation_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid_q <= '0;
      position_due_q   <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        position_valid_q[group] <= tag_valid_q[1];
        position_due_q[group]   <= position_valid_q[group] && position_half_q[group];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      position_rotation_q[group] <= row_rotation(tag_row_q[1]);
      position_first_q[group]    <= tag_first_q[1];
      position_axis_q[group]     <= tag_axis_q[1];
      position_half_q[group]     <= tag_half_q[1];
      bank_rotation_q[group]     <= row_rotation(tag_row_q[1]);
    end
  end

  // ------------------------------------------------------------------------
  // Read rotator and field select
  // ------------------------------------------------------------------------

  // Per frame and position: {channel, extrinsic a, extrinsic b}
  logic [1:0][7:0][11:0] selected;

  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      for (int position = 0; position < 8; position++) begin
        logic [15:0] word;
        logic [3:0]  frame_channel;
        word = bank_data[3'(position) + position_rotation_q[position]][16 * frame +: 16];
        frame_channel = frame == 0 ? frame0_data[4 * position +: 4] : frame1_data[4 * position +: 4];
        if (position_first_q[position]) begin
          selected[frame][position] = {frame_channel, 8'd0};
        end else if (position_axis_q[position] == AXIS_X) begin
          selected[frame][position] = {word[3:0], word[11:8], word[15:12]};
        end else if (position_axis_q[position] == AXIS_Y) begin
          selected[frame][position] = {word[3:0], word[7:4], word[15:12]};
        end else begin
          selected[frame][position] = {word[3:0], word[7:4], word[11:8]};
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Row assembly
  // ------------------------------------------------------------------------

  // Frame 0 enters with the second half, frame 1 follows a cycle later
  logic [1:0][7:0][11:0] half0_q;
  logic [7:0][11:0]      frame1_half1_q;
  logic                  frame1_due_q;
  logic [1:0][7:0][11:0] row_data;
  row_tag_t              row_tag_q;

  assign siso_tag = row_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame1_due_q <= 1'b0;
      siso_valid   <= 1'b0;
    end else begin
      frame1_due_q <= read_valid && read_half;
      siso_valid   <= (read_valid && read_half) || frame1_due_q;
    end
  end

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      if (position_due_q[position]) begin
        row_data[0][position] = half0_q[1][position];
        row_data[1][position] = frame1_half1_q[position];
      end else begin
        row_data[0][position] = half0_q[0][position];
        row_data[1][position] = selected[0][position];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 8; position++) begin
      if (position_valid_q[position] && !position_half_q[position]) begin
        half0_q[0][position] <= selected[0][position];
        half0_q[1][position] <= selected[1][position];
      end
      if (position_valid_q[position] && position_half_q[position]) begin
        frame1_half1_q[position] <= selected[1][position];
      end
      if ((position_valid_q[position] && position_half_q[position]) || position_due_q[position]) begin
        siso_channel[4 * position +: 4]           <= row_data[0][position][11:8];
        siso_extrinsic_a[4 * position +: 4]       <= row_data[0][position][7:4];
        siso_extrinsic_b[4 * position +: 4]       <= row_data[0][position][3:0];
        siso_channel[4 * (position + 8) +: 4]     <= row_data[1][position][11:8];
        siso_extrinsic_a[4 * (position + 8) +: 4] <= row_data[1][position][7:4];
        siso_extrinsic_b[4 * (position + 8) +: 4] <= row_data[1][position][3:0];
      end
    end
    if (read_valid && read_half) begin
      siso_hamming   <= read_axis == AXIS_X;
      row_tag_q      <= '{spare: 4'd0, last: read_last, axis: read_axis, frame: 1'b0, row: read_row};
    end else if (frame1_due_q) begin
      row_tag_q.frame <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Channel rotator, first pass
  // ------------------------------------------------------------------------

  assign channel_valid = read_valid && read_first;
  assign channel_row   = read_row;
  assign channel_half  = read_half;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] position;
      position = 3'(bank) - bank_rotation_q[bank];
      channel_data[bank] = {frame1_data[4 * position +: 4], frame0_data[4 * position +: 4]};
    end
  end

  // ------------------------------------------------------------------------
  // Write rotator
  // ------------------------------------------------------------------------

  logic [2:0] update_rotation;

  assign update_rotation = row_rotation(update_row);

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      update_bank_data[bank] = update_position_data[3'(bank) - update_rotation];
    end
  end

endmodule
