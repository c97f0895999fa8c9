// ============================================================================
// scan_shift_tb.sv
// Shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_HALF_NS = 10.0;
  localparam int  CHAINS        = 9;

  // --------------------------------------------------------------------------
  // Ports and design
  // --------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic        llr_in_valid  = 1'b0;
  logic        llr_in_first  = 1'b0;
  logic [31:0] llr_in_data   = 32'h0;
  logic        llr_in_ready;
  logic        hd_out_valid;
  logic [31:0] hd_out_data;
  logic        ring_rst_n    = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data  = 32'h0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en       = 1'b1;
  logic        test_mode     = 1'b1;
  logic [8:0]  scan_in       = 9'h0;
  logic [8:0]  scan_out;

  // Both clocks run at the shift period from one source
  sundress_tpd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .llr_in_valid   (llr_in_valid),
    .llr_in_first   (llr_in_first),
    .llr_in_data    (llr_in_data),
    .llr_in_ready   (llr_in_ready),
    .hd_out_valid   (hd_out_valid),
    .hd_out_data    (hd_out_data),
    .ring_clk       (clk),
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

  always #(SHIFT_HALF_NS) clk = ~clk;

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Three segments of equal length: a walking one, a walking zero and random
  // bits. Each chain gets its own random bits.

  int segment = 700;

  function automatic logic [CHAINS-1:0] pattern(input int cycle);
    if (cycle < segment) return (cycle == 0) ? '1 : '0;
    if (cycle < 2 * segment) return (cycle == segment) ? '0 : '1;
    return CHAINS'($urandom);
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // scan_in changes at the falling edge, and scan_out is taken at the next
  // falling edge, so a bit driven in cycle c leaves a chain of n flops in
  // cycle c + n - 1.

  initial begin
    logic [CHAINS-1:0] driven;
    void'($value$plusargs("segment=%d", segment));
    $display("SCAN chains %0d cycles %0d", CHAINS, 3 * segment);
    @(negedge clk);
    for (int cycle = 0; cycle < 3 * segment; cycle++) begin
      driven  = pattern(cycle);
      scan_in = driven;
      @(negedge clk);
      $display("SCAN %0d %b %b", cycle, driven, scan_out);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
