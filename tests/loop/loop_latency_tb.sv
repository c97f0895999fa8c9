// ============================================================================
// loop_latency_tb.sv
// Bank read to write-back delay over one pair
// ============================================================================

`timescale 1ns/1ps

module loop_latency_tb;

  localparam real CLK_HALF_NS  = 4.235;
  localparam real RING_HALF_NS = 25.0;
  localparam real RESET_NS     = 510.0;
  localparam int  BEATS        = 1024;
  localparam int  PASSES       = 12;
  localparam int  DRAIN_CYCLES = 8000;

  // --------------------------------------------------------------------------
  // Ports and design
  // --------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        llr_in_valid  = 1'b0;
  logic        llr_in_first  = 1'b0;
  logic [31:0] llr_in_data   = 32'h0;
  logic        llr_in_ready;
  logic        hd_out_valid;
  logic [31:0] hd_out_data;
  logic        ring_clk      = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data  = 32'h0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [8:0]  scan_in       = 9'h0;
  logic [8:0]  scan_out;

  sundress_tpd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .llr_in_valid   (llr_in_valid),
    .llr_in_first   (llr_in_first),
    .llr_in_data    (llr_in_data),
    .llr_in_ready   (llr_in_ready),
    .hd_out_valid   (hd_out_valid),
    .hd_out_data    (hd_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  logic [7:0] bank_read;
  logic [7:0] bank_write;
  logic [8:0] bank_read_address  [8];
  logic [8:0] bank_write_address [8];
  logic       buffer_read;
  logic [8:0] buffer_read_address;

`define BANK_PINS(index) \
  assign bank_read[index]          = dut.u_cube_store.u_bank_``index``.u_sram.A_MEN && !dut.u_cube_store.u_bank_``index``.u_sram.A_WEN; \
  assign bank_read_address[index]  = dut.u_cube_store.u_bank_``index``.u_sram.A_ADDR; \
  assign bank_write[index]         = dut.u_cube_store.u_bank_``index``.u_sram.B_MEN && dut.u_cube_store.u_bank_``index``.u_sram.B_WEN; \
  assign bank_write_address[index] = dut.u_cube_store.u_bank_``index``.u_sram.B_ADDR;

  `BANK_PINS(0)
  `BANK_PINS(1)
  `BANK_PINS(2)
  `BANK_PINS(3)
  `BANK_PINS(4)
  `BANK_PINS(5)
  `BANK_PINS(6)
  `BANK_PINS(7)

  // Pass 1 reads half-row b of both frames, and position (x, y, z) of that
  // half-row lands at word b of its bank, so the buffer read stands in for a
  // read of every bank. The read is taken from the input buffer's read
  // register, which drives the two-port frame RAMs' read port directly. The
  // compact derivative's single-port frame RAMs are read only at even
  // half-rows, with the odd half-row served a cycle later from the capture
  // register, so their pins do not show every half-row.
  assign buffer_read         = dut.u_input_buffer.read_q;
  assign buffer_read_address = dut.u_input_buffer.read_address_q;

  // --------------------------------------------------------------------------
  // Delay per access
  // --------------------------------------------------------------------------

  int  edge_count;
  int  pass_index;
  bit  reading;
  int  read_edge  [8][512];
  int  read_pass  [8][512];
  int  late_write = 0;
  int  late_pass  = 0;
  int  delay_min  [PASSES + 1];
  int  delay_max  [PASSES + 1];
  int  reads      [PASSES + 1];
  int  writes     [PASSES + 1];
  int  unmatched;
  int  unwritten;

  initial begin
    void'($value$plusargs("late_write=%d", late_write));
    void'($value$plusargs("late_pass=%d", late_pass));
    for (int pass = 0; pass <= PASSES; pass++) begin
      delay_min[pass] = 1 << 30;
      delay_max[pass] = -1;
    end
    for (int bank = 0; bank < 8; bank++)
      for (int word = 0; word < 512; word++)
        read_edge[bank][word] = -1;
  end

  always @(posedge clk) begin
    bit any_read;
    int delay;
    edge_count++;

    any_read = buffer_read || (bank_read != 8'h0);
    if (any_read && !reading) pass_index++;
    reading = any_read;

    for (int bank = 0; bank < 8; bank++) begin
      if (bank_write[bank]) begin
        if (read_edge[bank][bank_write_address[bank]] < 0) begin
          unmatched++;
        end else begin
          int pass;
          pass  = read_pass[bank][bank_write_address[bank]];
          delay = edge_count - read_edge[bank][bank_write_address[bank]];
          if (pass == late_pass) delay += late_write;
          writes[pass]++;
          if (delay < delay_min[pass]) delay_min[pass] = delay;
          if (delay > delay_max[pass]) delay_max[pass] = delay;
          read_edge[bank][bank_write_address[bank]] = -1;
        end
      end
    end

    for (int bank = 0; bank < 8; bank++) begin
      if (buffer_read || bank_read[bank]) begin
        logic [8:0] word;
        word = buffer_read ? buffer_read_address : bank_read_address[bank];
        if (read_edge[bank][word] >= 0 && read_pass[bank][word] < PASSES) unwritten++;
        read_edge[bank][word] = edge_count;
        read_pass[bank][word] = pass_index;
        reads[pass_index]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int beats_sent;
  int decisions;

  always @(posedge clk) if (hd_out_valid === 1'b1) decisions++;

  initial begin
    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge clk);
    llr_in_valid = 1'b1;
    llr_in_first = 1'b1;
    llr_in_data  = $urandom;
    while (beats_sent < BEATS) begin
      @(posedge clk);
      if (llr_in_ready === 1'b1) begin
        beats_sent++;
        @(negedge clk);
        llr_in_first = 1'b0;
        llr_in_data  = $urandom;
        if (beats_sent == BEATS) llr_in_valid = 1'b0;
      end
    end

    fork
      wait (decisions == 512);
      repeat (DRAIN_CYCLES) @(posedge clk);
    join_any
    repeat (30) @(posedge clk);

    for (int bank = 0; bank < 8; bank++)
      for (int word = 0; word < 512; word++)
        if (read_edge[bank][word] >= 0 && read_pass[bank][word] < PASSES) unwritten++;

    for (int pass = 1; pass <= PASSES; pass++)
      $display("LOOP pass %0d axis %s reads %0d writes %0d delay_min %0d delay_max %0d", pass,
               (pass % 3 == 1) ? "x" : (pass % 3 == 2) ? "y" : "z", reads[pass], writes[pass],
               writes[pass] ? delay_min[pass] : -1, writes[pass] ? delay_max[pass] : -1);
    $display("LOOP end_ns %0.1f beats %0d edges %0d", $realtime, beats_sent, edge_count);
    $display("LOOP passes %0d decisions %0d unmatched_writes %0d unwritten_reads %0d",
             pass_index, decisions, unmatched, unwritten);
    $finish;
  end

endmodule
