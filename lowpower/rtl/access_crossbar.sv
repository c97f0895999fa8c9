// ============================================================================
// access_crossbar.sv
// Read and write rotators around the SISO (low-power revision)
// ============================================================================
// Against release 1.1: the row tag carries the first pass in its spare bit
// 0, the write rotator also turns the first pass's channel LLRs, the
// channel rotator only feeds the cube store's check of the first-pass
// writes, since port A no longer writes. The half-row and SISO input
// registers capture the rotator that tag_row_q selects, and stay ungated
// like tag_row_q, so that this path keeps release 1.1's clocking.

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
  input  logic [7:0][7:0]  update_position_channel,
  output logic [7:0][7:0]  update_bank_data,
  output logic [7:0][7:0]  update_bank_channel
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
  logic [2:0] read_rotation;

  assign read_valid    = tag_valid_q[2];
  assign read_first    = tag_first_q[2];
  assign read_last     = tag_last_q[2];
  assign read_axis     = tag_axis_q[2];
  assign read_row      = tag_row_q[2];
  assign read_half     = tag_half_q[2];
  assign read_rotation = row_rotation(read_row);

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
        word = bank_data[3'(position) + read_rotation][16 * frame +: 16];
        frame_channel = frame == 0 ? frame0_data[4 * position +: 4] : frame1_data[4 * position +: 4];
        if (read_first) begin
          selected[frame][position] = {frame_channel, 8'd0};
        end else if (read_axis == AXIS_X) begin
          selected[frame][position] = {word[3:0], word[11:8], word[15:12]};
        end else if (read_axis == AXIS_Y) begin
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
    if (frame1_due_q) begin
      row_data = {frame1_half1_q, half0_q[1]};
    end else begin
      row_data = {selected[0], half0_q[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && !read_half) begin
      half0_q <= selected;
    end
    if (read_valid && read_half) begin
      frame1_half1_q <= selected[1];
      siso_hamming   <= read_axis == AXIS_X;
      row_tag_q      <= '{spare: {3'd0, read_first}, last: read_last, axis: read_axis, frame: 1'b0, row: read_row};
    end else if (frame1_due_q) begin
      row_tag_q.frame <= 1'b1;
    end
    if ((read_valid && read_half) || frame1_due_q) begin
      for (int position = 0; position < 16; position++) begin
        siso_channel[4 * position +: 4]     <= row_data[position / 8][position % 8][11:8];
        siso_extrinsic_a[4 * position +: 4] <= row_data[position / 8][position % 8][7:4];
        siso_extrinsic_b[4 * position +: 4] <= row_data[position / 8][position % 8][3:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Channel rotator, first pass
  // ------------------------------------------------------------------------

  // Read only by the cube store's check that each first-pass write carries
  // the channel LLRs of its word; synthesis removes it.

  assign channel_valid = read_valid && read_first;
  assign channel_row   = read_row;
  assign channel_half  = read_half;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] position;
      position = 3'(bank) - read_rotation;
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
      update_bank_data[bank]    = update_position_data[3'(bank) - update_rotation];
      update_bank_channel[bank] = update_position_channel[3'(bank) - update_rotation];
    end
  end

endmodule
