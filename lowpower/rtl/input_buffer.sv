// ============================================================================
// input_buffer.sv
// Input framing, flow control and the pair buffer (low-power revision)
// ============================================================================
// Against release 1.1: the capture register of the first-pass reads stands
// under a clock gate that opens in the cycle after a read and in reset.

module input_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        llr_in_valid,
  input  logic        llr_in_first,
  input  logic [31:0] llr_in_data,
  output logic        llr_in_ready,

  input  logic        start_window,
  output logic        pair_start,
  output logic        pair_dropped,

  input  logic        issue_valid,
  input  logic        issue_first,
  input  logic [7:0]  issue_row,
  input  logic        issue_half,

  output logic [31:0] frame0_data,
  output logic [31:0] frame1_data
);

  localparam logic [9:0] LAST_BEAT = 10'd1023;
  localparam logic [9:0] ALL_READ  = 10'd512;

  // ------------------------------------------------------------------------
  // Framing and flow control
  // ------------------------------------------------------------------------

  logic       ready_q;
  logic       in_pair_q;
  logic [9:0] beat_q;
  logic [9:0] read_count_q;
  logic       read_q;

  logic       fire;
  logic       take_first;
  logic       take_next;
  logic       take_last;
  logic [9:0] beat_next;
  logic [9:0] read_count_step;
  logic       ready_hold;
  logic       ready_after_first;
  logic       ready_after_next;

  assign fire       = llr_in_valid && ready_q;
  assign take_first = fire && llr_in_first;
  assign take_next  = fire && !llr_in_first && in_pair_q;
  assign take_last  = take_next && beat_q == LAST_BEAT;
  assign beat_next  = beat_q + 10'd1;

  // read_count_q counts the held pair's words already read by the first
  // pass, and is ALL_READ while no pair is held. It clears a cycle after the
  // last beat is taken, so that the last beat's own write still sees the
  // previous pair fully read.
  assign read_count_step = pair_start ? 10'd0 : read_count_q + {9'd0, read_q};

  // Ready for the following cycle, worked out for each outcome of this one
  // so that only the last mux depends on the input port.
  assign ready_hold = in_pair_q
                    ? {1'b0, beat_q[8:0]} < read_count_step && (beat_q != LAST_BEAT || start_window)
                    : read_count_step != 10'd0;
  assign ready_after_first = read_count_step > 10'd1;
  assign ready_after_next  = beat_q != LAST_BEAT
                           && {1'b0, beat_next[8:0]} < read_count_step
                           && (beat_next != LAST_BEAT || start_window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      in_pair_q    <= 1'b0;
      beat_q       <= '0;
      read_count_q <= ALL_READ;
      pair_start   <= 1'b0;
      pair_dropped <= 1'b0;
    end else begin
      pair_start   <= take_last;
      pair_dropped <= take_first && in_pair_q;

      if (take_first) begin
        ready_q <= ready_after_first;
      end else if (take_next) begin
        ready_q <= ready_after_next;
      end else begin
        ready_q <= ready_hold;
      end

      if (take_first) begin
        in_pair_q <= 1'b1;
        beat_q    <= 10'd1;
      end else if (take_last) begin
        in_pair_q <= 1'b0;
        beat_q    <= '0;
      end else if (take_next) begin
        beat_q    <= beat_next;
      end

      read_count_q <= read_count_step;
    end
  end

  assign llr_in_ready = ready_q;

  // ------------------------------------------------------------------------
  // Beat register
  // ------------------------------------------------------------------------

  logic [1:0]  write_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      write_q[0] <= take_first || (take_next && !beat_q[9]);
      write_q[1] <= take_next && beat_q[9];
    end
  end

  // Address and data load in every cycle, so that llr_in_valid drives only
  // the write flags and the counters.
  always_ff @(posedge clk) begin
    write_address_q <= llr_in_first ? 9'd0 : beat_q[8:0];
    write_data_q    <= llr_in_data;
  end

  // ------------------------------------------------------------------------
  // First-pass reads
  // ------------------------------------------------------------------------

  logic [8:0]  read_address_q;
  logic [31:0] read_data_0;
  logic [31:0] read_data_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= issue_valid && issue_first;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && issue_first) begin
      read_address_q <= {issue_row, issue_half};
    end
  end

  // The macro output goes straight into the capture register, without an
  // enable mux, because its clock-to-output leaves under 2 ns of the cycle.
  // Release 1.1 loads it on every edge, but the macro outputs change only
  // after a read, so its gate opens in the cycle after each read. read_done
  // is set in reset, so that the register also loads in reset and at the
  // first edge after it, as release 1.1's does, and a read just before a
  // core reset is still captured.
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b1;
    end else begin
      read_done <= read_q;
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_done),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    frame0_data <= read_data_0;
    frame1_data <= read_data_1;
  end

  // ------------------------------------------------------------------------
  // Frame memories
  // ------------------------------------------------------------------------

  sram_2p_512x32 u_llr_ram_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_enable   (read_q),
    .a_write    (1'b0),
    .a_address  (read_address_q),
    .a_data_in  (32'd0),
    .a_mask     (32'd0),
    .a_data_out (read_data_0),
    .b_enable   (write_q[0]),
    .b_write    (1'b1),
    .b_address  (write_address_q),
    .b_data_in  (write_data_q),
    .b_mask     ({32{1'b1}}),
    .b_data_out ()
  );

  sram_2p_512x32 u_llr_ram_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_enable   (read_q),
    .a_write    (1'b0),
    .a_address  (read_address_q),
    .a_data_in  (32'd0),
    .a_mask     (32'd0),
    .a_data_out (read_data_1),
    .b_enable   (write_q[1]),
    .b_write    (1'b1),
    .b_address  (write_address_q),
    .b_data_in  (write_data_q),
    .b_mask     ({32{1'b1}}),
    .b_data_out ()
  );

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // A write must trail the first pass's read of the same word.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_ahead_of_read: assert (write_q == 2'b00 || {1'b0, write_address_q} < read_count_q);
    end
  end

  // The capture register is loaded on every edge in release 1.1. Its gate may
  // be closed only where that load would not change it.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      capture_gate_closed_hold: assert (read_done || (read_data_0 === frame0_data && read_data_1 === frame1_data));
    end
  end

endmodule
