// ============================================================================
// cube_store.sv
// Eight cube banks with address, write and capture registers
// ============================================================================

module cube_store
  import sundress_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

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
  input  logic [7:0][7:0] update_data,

  output logic [7:0][31:0] bank_data
);

  // ------------------------------------------------------------------------
  // Port A: reads, and channel writes in the first pass
  // ------------------------------------------------------------------------

  logic [7:0]      a_enable_q;
  logic [7:0]      a_write_q;
  logic [7:0][8:0] a_address_q;
  logic [7:0][7:0] a_data_q;
  logic [1:0]      a_axis_q;
  logic [7:0][31:0] a_data_in;
  logic [7:0][31:0] a_data_out;
  logic            bank_read;

  assign bank_read = issue_valid && !issue_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable_q <= '0;
      a_write_q  <= '0;
    end else begin
      a_enable_q <= {8{channel_valid || bank_read}};
      a_write_q  <= {8{channel_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (channel_valid) begin
        a_address_q[bank] <= {channel_row, channel_half};
        a_data_q[bank]    <= channel_data[bank];
      end else if (bank_read) begin
        a_address_q[bank] <= bank_address(issue_axis, issue_row, issue_half, 3'(bank));
      end
    end
    a_axis_q <= issue_axis;
  end

  // Channel LLRs go in with all three extrinsics cleared
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      a_data_in[bank] = {12'd0, a_data_q[bank][7:4], 12'd0, a_data_q[bank][3:0]};
    end
  end

  // ------------------------------------------------------------------------
  // Port B: extrinsic writes
  // ------------------------------------------------------------------------

  logic [7:0]      b_enable_q;
  logic [7:0][8:0] b_address_q;
  logic [7:0][7:0] b_data_q;
  logic [7:0][2:0] b_field_q;
  logic [1:0]      b_axis_q;
  logic [7:0][31:0] b_data_in;
  logic [7:0][31:0] b_mask;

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
        b_field_q[bank]   <= {update_axis == AXIS_Z, update_axis == AXIS_Y, update_axis == AXIS_X};
      end
    end
    b_axis_q <= update_axis;
  end

  // The new extrinsic is copied into every field and the mask picks one
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      b_data_in[bank] = {{4{b_data_q[bank][7:4]}}, {4{b_data_q[bank][3:0]}}};
      b_mask[bank]    = {2{{4{b_field_q[bank][2]}}, {4{b_field_q[bank][1]}}, {4{b_field_q[bank][0]}}, 4'd0}};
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
    .a_write    (a_write_q[0]),
    .a_address  (a_address_q[0]),
    .a_data_in  (a_data_in[0]),
    .a_mask     ({32{1'b1}}),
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
    .a_write    (a_write_q[1]),
    .a_address  (a_address_q[1]),
    .a_data_in  (a_data_in[1]),
    .a_mask     ({32{1'b1}}),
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
    .a_write    (a_write_q[2]),
    .a_address  (a_address_q[2]),
    .a_data_in  (a_data_in[2]),
    .a_mask     ({32{1'b1}}),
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
    .a_write    (a_write_q[3]),
    .a_address  (a_address_q[3]),
    .a_data_in  (a_data_in[3]),
    .a_mask     ({32{1'b1}}),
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
    .a_write    (a_write_q[4]),
    .a_address  (a_address_q[4]),
    .a_data_in  (a_data_in[4]),
    .a_mask     ({32{1'b1}}),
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
    .a_write    (a_write_q[5]),
    .a_address  (a_address_q[5]),
    .a_data_in  (a_data_in[5]),
    .a_mask     ({32{1'b1}}),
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
    .a_write    (a_write_q[6]),
    .a_address  (a_address_q[6]),
    .a_data_in  (a_data_in[6]),
    .a_mask     ({32{1'b1}}),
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
    .a_write    (a_write_q[7]),
    .a_address  (a_address_q[7]),
    .a_data_in  (a_data_in[7]),
    .a_mask     ({32{1'b1}}),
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
      read_before_write_back: assert (!(a_enable_q[0] && !a_write_q[0] && b_enable_q[0] && a_axis_q != b_axis_q));
    end
  end

endmodule
