// ============================================================================
// input_buffer.sv
// Input framing, flow control and the pair buffer (compact derivative)
// ============================================================================
// Against release 1.4: the frame RAMs are single-port 256 x 64 macros, word a
// holding beats 2a (bits 31 to 0) and 2a + 1 (bits 63 to 32). The first pass
// reads each frame RAM at the even half-rows only and captures all 64 bits
// at the pin edge; the odd half-row takes the high half a cycle later, so
// the pass's timing is release 1.4's. The input holds each even beat and
// writes it with the following odd beat as one word, from a write register
// that waits at most one cycle for a cycle in which its RAM is not read.
// Framing and the rules for llr_in_ready are release 1.4's unchanged.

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
  // Even-beat and write registers
  // ------------------------------------------------------------------------
  // An accepted beat is beat 0 when it is marked first, and beat beat_q
  // otherwise. An even beat waits in even_data_q. An odd beat loads the
  // write register with itself above the even beat, and its RAM's write
  // flag; the write goes out in the next cycle in which that RAM is not
  // read. Reads come at most every other cycle, so a write waits at most one
  // cycle, and the register is free again before the next odd beat can be
  // accepted, two cycles later at the soonest.

  logic        take_even;
  logic        take_odd;
  logic        even_clk;
  logic        write_clk;
  logic [31:0] even_data_q;
  logic [63:0] write_data_q;
  logic [7:0]  write_address_q;
  logic [1:0]  write_q;
  logic        ram_read;
  logic [1:0]  ram_write;

  assign take_even = take_first || (take_next && !beat_q[0]);
  assign take_odd  = take_next && beat_q[0];

  clock_gate u_even_gate (
    .clk       (clk),
    .enable    (take_even),
    .test_mode (test_mode),
    .gated_clk (even_clk)
  );

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (take_odd),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data_q <= llr_in_data;
  end

  always_ff @(posedge write_clk) begin
    write_data_q    <= {llr_in_data, even_data_q};
    write_address_q <= beat_q[8:1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      write_q[0] <= (take_odd && !beat_q[9]) || (write_q[0] && ram_read);
      write_q[1] <= (take_odd &&  beat_q[9]) || (write_q[1] && ram_read);
    end
  end

  assign ram_write = ram_read ? 2'b00 : write_q;

  // ------------------------------------------------------------------------
  // First-pass reads
  // ------------------------------------------------------------------------
  // Both frame RAMs are read together, at the even half-rows only.

  logic [8:0]  read_address_q;
  logic [63:0] read_data_0;
  logic [63:0] read_data_1;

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

  assign ram_read = read_q && !read_address_q[0];

  // The frame registers load in the cycle after each half-row read, as in
  // release 1.4: after an even half-row from the macro's low half, after an
  // odd one from the high half captured a cycle earlier. The high-half
  // capture loads only after a macro read. Both gates are open in reset, so
  // that a read just before a core reset is still captured, and the
  // registers load at the first edge after it as release 1.4's do.
  logic read_done;
  logic ram_read_done;
  logic odd_done;
  logic capture_clk;
  logic high_clk;
  logic [31:0] high0_q;
  logic [31:0] high1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done     <= 1'b1;
      ram_read_done <= 1'b1;
      odd_done      <= 1'b0;
    end else begin
      read_done     <= read_q;
      ram_read_done <= ram_read;
      odd_done      <= read_q && read_address_q[0];
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_done),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  clock_gate u_high_gate (
    .clk       (clk),
    .enable    (ram_read_done),
    .test_mode (test_mode),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high0_q <= read_data_0[63:32];
    high1_q <= read_data_1[63:32];
  end

  always_ff @(posedge capture_clk) begin
    frame0_data <= odd_done ? high0_q : read_data_0[31:0];
    frame1_data <= odd_done ? high1_q : read_data_1[31:0];
  end

  // ------------------------------------------------------------------------
  // Frame memories
  // ------------------------------------------------------------------------

  sram_1p_256x64 u_llr_ram_0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (ram_read || ram_write[0]),
    .write    (!ram_read),
    .address  (ram_read ? read_address_q[8:1] : write_address_q),
    .data_in  (write_data_q),
    .mask     ({64{1'b1}}),
    .data_out (read_data_0)
  );

  sram_1p_256x64 u_llr_ram_1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (ram_read || ram_write[1]),
    .write    (!ram_read),
    .address  (ram_read ? read_address_q[8:1] : write_address_q),
    .data_in  (write_data_q),
    .mask     ({64{1'b1}}),
    .data_out (read_data_1)
  );

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // No frame RAM is read and written in one cycle, and a write never finds
  // its register reloaded while it waits.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_and_write: assert (!(ram_read && (ram_write != 2'b00)));
      write_reloaded: assert (!(take_odd && write_q != 2'b00 && ram_read));
    end
  end

  // A word is written only after the first pass has read both of its
  // half-rows' places, as in release 1.4 for each beat.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_ahead_of_read: assert (ram_write == 2'b00 || {1'b0, write_address_q, 1'b1} < read_count_q);
    end
  end

endmodule
