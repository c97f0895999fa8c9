// ============================================================================
// cube_store.sv
// Eight cube banks with address, write and capture registers (low-power
// revision)
// ============================================================================
// Against release 1.1: port A only reads. The first pass writes each word
// once, on port B, with the channel LLRs, the new x extrinsic and zero y and
// z extrinsics of both frames, where release 1.1 wrote the channel LLRs on
// port A and the extrinsic on port B.

module cube_store
  import sundress_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            test_mode,

  input  logic            issue_valid,
  input  logic            issue_first,
  input  logic [1:0]      issue_axis,
  input  logic [7:0]      issue_row,
  input  logic            issue_half,

  input  logic            channel_valid,
  input  logic [7:0]      channel_row,
  input  logic            channel_half,
  input  logic [7:0][7:0] channel_data,

  input  logic            update_valid,
  input  logic [1:0]      update_axis,
  input  logic [7:0]      update_row,
  input  logic            update_half,
  input  logic            update_first,
  input  logic [7:0][7:0] update_data,
  input  logic [7:0][7:0] update_channel,

  output logic [7:0][31:0] bank_data
);

  // ------------------------------------------------------------------------
  // Port A: reads
  // ------------------------------------------------------------------------

  // The channel inputs are the first pass's words as release 1.1 wrote them
  // on port A. Only the checks below read them.
  logic [7:0]      a_enable_q;
  logic [7:0][8:0] a_address_q;
  logic [1:0]      a_axis_q;
  logic [7:0][31:0] a_data_out;
  logic            bank_read;

  assign bank_read = issue_valid && !issue_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable_q <= '0;
    end else begin
      a_enable_q <= {8{bank_read}};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_read) begin
        a_address_q[bank] <= bank_address(issue_axis, issue_row, issue_half, 3'(bank));
      end
    end
    a_axis_q <= issue_axis;
  end

  // ------------------------------------------------------------------------
  // Port B: extrinsic writes, and whole words in the first pass
  // ------------------------------------------------------------------------

  // Field enables per frame: {z, y, x, channel}. A first-pass write sets all
  // four, with the channel LLR, the x extrinsic and zero y and z extrinsics.
  logic [7:0]      b_enable_q;
  logic [7:0][8:0] b_address_q;
  logic [7:0][7:0] b_data_q;
  logic [7:0][7:0] b_channel_q;
  logic [7:0][3:0] b_field_q;
  logic [1:0]      b_axis_q;
  logic [7:0][31:0] b_data_in;
  logic [7:0][31:0] b_mask;
  logic            b_channel_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_enable_q <= '0;
    end else begin
      b_enable_q <= {8{update_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (update_valid) begin
        b_address_q[bank] <= bank_address(update_axis, update_row, update_half, 3'(bank));
        b_data_q[bank]    <= update_data[bank];
        b_field_q[bank]   <= update_first ? 4'b1111
                           : {update_axis == AXIS_Z, update_axis == AXIS_Y, update_axis == AXIS_X, 1'b0};
      end
    end
    b_axis_q <= update_axis;
  end

  // The channel LLRs load only on first-pass writes, under a gate of their
  // own
  clock_gate u_channel_gate (
    .clk       (clk),
    .enable    (update_valid && update_first),
    .test_mode (test_mode),
    .gated_clk (b_channel_clk)
  );

  always_ff @(posedge b_channel_clk) begin
    b_channel_q <= update_channel;
  end

  // Later passes copy the new extrinsic into every extrinsic field and the
  // mask picks one; a first-pass write fills the word with zero y and z
  // fields. The channel field is written only in the first pass, so it takes
  // the channel register straight.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int frame = 0; frame < 2; frame++) begin
        logic [3:0] extrinsic;
        logic [3:0] other_field;
        extrinsic   = b_data_q[bank][4 * frame +: 4];
        other_field = b_field_q[bank][0] ? 4'd0 : extrinsic;
        b_data_in[bank][16 * frame +: 16] = {other_field, other_field, extrinsic, b_channel_q[bank][4 * frame +: 4]};
        b_mask[bank][16 * frame +: 16]    = {{4{b_field_q[bank][3]}}, {4{b_field_q[bank][2]}},
                                             {4{b_field_q[bank][1]}}, {4{b_field_q[bank][0]}}};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read capture
  // ------------------------------------------------------------------------

  // No enable mux in front of the capture register, because the macro's
  // clock-to-output leaves under 2 ns of the cycle.
  always_ff @(posedge clk) begin
    bank_data <= a_data_out;
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  sram_2p_512x32 u_bank_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_enable   (a_enable_q[0]),
    .a_write    (1'b0),
    .a_address  (a_address_q[0]),
    .a_data_in  (32'd0),
    .a_mask     (32'd0),
    .a_data_out (a_data_out[0]),
    .b_enable   (b_enable_q[0]),
    .b_write    (1'b1),
    .b_address  (b_address_q[0]),
    .b_data_in  (b_data_in[0]),
    .b_mask     (b_mask[0]),
    .b_data_out ()
  );

  sram_2p_512x32 u_bank_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_enable   (a_enable_q[1]),
    .a_write    (1'b0),
    .a_address  (a_address_q[1]),
    .a_data_in  (32'd0),
    .a_mask     (32'd0),
    .a_data_out (a_data_out[1]),
    .b_enable   (b_enable_q[1]),
    .b_write    (1'b1),
    .b_address  (b_address_q[1]),
    .b_data_in  (b_data_in[1]),
    .b_mask     (b_mask[1]),
    .b_data_out ()
  );

  sram_2p_512x32 u_bank_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_enable   (a_enable_q[2]),
    .a_write    (1'b0),
    .a_address  (a_address_q[2]),
    .a_data_in  (32'd0),
    .a_mask     (32'd0),
    .a_data_out (a_data_out[2]),
    .b_enable   (b_enable_q[2]),
    .b_write    (1'b1),
    .b_address  (b_address_q[2]),
    .b_data_in  (b_data_in[2]),
    .b_mask     (b_mask[2]),
    .b_data_out ()
  );

  sram_2p_512x32 u_bank_3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_enable   (a_enable_q[3]),
    .a_write    (1'b0),
    .a_address  (a_address_q[3]),
    .a_data_in  (32'd0),
    .a_mask     (32'd0),
    .a_data_out (a_data_out[3]),
    .b_enable   (b_enable_q[3]),
    .b_write    (1'b1),
    .b_address  (b_address_q[3]),
    .b_data_in  (b_data_in[3]),
    .b_mask     (b_mask[3]),
    .b_data_out ()
  );

  sram_2p_512x32 u_bank_4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_enable   (a_enable_q[4]),
    .a_write    (1'b0),
    .a_address  (a_address_q[4]),
    .a_data_in  (32'd0),
    .a_mask     (32'd0),
    .a_data_out (a_data_out[4]),
    .b_enable   (b_enable_q[4]),
    .b_write    (1'b1),
    .b_address  (b_address_q[4]),
    .b_data_in  (b_data_in[4]),
    .b_mask     (b_mask[4]),
    .b_data_out ()
  );

  sram_2p_512x32 u_bank_5 (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_enable   (a_enable_q[5]),
    .a_write    (1'b0),
    .a_address  (a_address_q[5]),
    .a_data_in  (32'd0),
    .a_mask     (32'd0),
    .a_data_out (a_data_out[5]),
    .b_enable   (b_enable_q[5]),
    .b_write    (1'b1),
    .b_address  (b_address_q[5]),
    .b_data_in  (b_data_in[5]),
    .b_mask     (b_mask[5]),
    .b_data_out ()
  );

  sram_2p_512x32 u_bank_6 (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_enable   (a_enable_q[6]),
    .a_write    (1'b0),
    .a_address  (a_address_q[6]),
    .a_data_in  (32'd0),
    .a_mask     (32'd0),
    .a_data_out (a_data_out[6]),
    .b_enable   (b_enable_q[6]),
    .b_write    (1'b1),
    .b_address  (b_address_q[6]),
    .b_data_in  (b_data_in[6]),
    .b_mask     (b_mask[6]),
    .b_data_out ()
  );

  sram_2p_512x32 u_bank_7 (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_enable   (a_enable_q[7]),
    .a_write    (1'b0),
    .a_address  (a_address_q[7]),
    .a_data_in  (32'd0),
    .a_mask     (32'd0),
    .a_data_out (a_data_out[7]),
    .b_enable   (b_enable_q[7]),
    .b_write    (1'b1),
    .b_address  (b_address_q[7]),
    .b_data_in  (b_data_in[7]),
    .b_mask     (b_mask[7]),
    .b_data_out ()
  );

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  for (genvar bank = 0; bank < 8; bank++) begin : gen_port_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        bank_port_conflict: assert (!(a_enable_q[bank] && b_enable_q[bank] && a_address_q[bank] == b_address_q[bank]));
      end
    end
  end

  // A pass may read only after the previous pass's last write, so a read
  // and a write in one cycle always belong to the same pass type.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_before_write_back: assert (!(a_enable_q[0] && b_enable_q[0] && a_axis_q != b_axis_q));
    end
  end

  // Each first-pass write carries the channel LLRs that the input buffer
  // gave for its word FIRST_WRITE_DELAY edges earlier (the word that release
  // 1.1 wrote on port A then), at the same address, with zero y and z
  // extrinsics and every bit enabled; and every first-pass read gets its
  // write unless a core reset came between. The delay is that of an x pass
  // from the capture register to port B's write registers, and the reset
  // history below lists one term per edge of it.
  localparam int FIRST_WRITE_DELAY = 13;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_first_write_check
    first_write_channel: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (b_enable_q[bank] && b_field_q[bank][0]) |->
        ($past(channel_valid, FIRST_WRITE_DELAY)
         && b_address_q[bank] == $past({channel_row, channel_half}, FIRST_WRITE_DELAY)
         && {b_data_in[bank][19:16], b_data_in[bank][3:0]} == $past(channel_data[bank], FIRST_WRITE_DELAY)
         && b_data_in[bank][31:24] == 8'd0 && b_data_in[bank][15:8] == 8'd0
         && b_mask[bank] == {32{1'b1}}));

    first_write_every_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ($past(channel_valid, FIRST_WRITE_DELAY)
       && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8) && $past(rst_n, 9) && $past(rst_n, 10) && $past(rst_n, 11) && $past(rst_n, 12) && $past(rst_n, 13))
      |-> (b_enable_q[bank] && b_field_q[bank][0]));
  end

endmodule
