// ============================================================================
// reset_xcheck_tb.sv
// Outputs known after both resets from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_HALF_NS  = 4.235;
  localparam real RING_HALF_NS = 25.0;
  localparam real START_NS     = 13.0;
  localparam real AFTER_NS     = 3000.0;
  localparam int  ACT_EDGES    = 2;

  // --------------------------------------------------------------------------
  // Ports and design
  // --------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        rst_n         = 1'bx;
  logic        llr_in_valid  = 1'b0;
  logic        llr_in_first  = 1'b0;
  logic [31:0] llr_in_data   = 32'h0;
  logic        llr_in_ready;
  logic        hd_out_valid;
  logic [31:0] hd_out_data;
  logic        ring_clk      = 1'b0;
  logic        ring_rst_n    = 1'bx;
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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(7.0);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Reset and ring data
  // --------------------------------------------------------------------------

  real reset_ns = 510.0;
  bit  reset_done = 1'b0;

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    #(START_NS);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(reset_ns);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    reset_done = 1'b1;
  end

  // Idle slots still carry data, which the node must forward unchanged
  always @(negedge ring_clk) ring_in_data <= $urandom;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int clk_edges;
  int ring_edges;
  int core_errors;
  int ring_errors;
  int core_checks;
  int ring_checks;
  int clk_bad_edge  = 0;
  int ring_bad_edge = 0;
  logic [31:0] ring_sent;

  function automatic void report(input string text);
    if (core_errors + ring_errors < 20) $display("XCHECK ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  always @(posedge clk) if (!rst_n || reset_done) clk_edges <= clk_edges + 1;

  // Sampled just before the next edge, once reset has acted
  always @(negedge clk) begin
    if (clk_edges >= ACT_EDGES) begin
      core_checks++;
      if ($isunknown(llr_in_ready) || $isunknown(hd_out_valid) || hd_out_data !== 32'h0) begin
        core_errors++;
        clk_bad_edge = clk_edges;
        report($sformatf("llr_in_ready %b hd_out_valid %b hd_out_data %h", llr_in_ready, hd_out_valid, hd_out_data));
      end
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n || reset_done) ring_edges <= ring_edges + 1;
    ring_sent <= ring_in_data;
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= ACT_EDGES) begin
      ring_checks++;
      if (ring_out_valid !== 1'b0 || ring_out_data !== ring_sent) begin
        ring_errors++;
        ring_bad_edge = ring_edges;
        report($sformatf("ring_out_valid %b ring_out_data %h, sent %h", ring_out_valid, ring_out_data, ring_sent));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  initial begin
    wait (reset_done);
    #(AFTER_NS);
    $display("XCHECK reset_ns %0.1f clk_checks %0d ring_checks %0d", reset_ns, core_checks, ring_checks);
    $display("XCHECK known_from clk_edge %0d ring_edge %0d",
             (clk_bad_edge > 0) ? clk_bad_edge + 1 : ACT_EDGES, (ring_bad_edge > 0) ? ring_bad_edge + 1 : ACT_EDGES);
    $display("XCHECK errors core %0d ring %0d", core_errors, ring_errors);
    $finish;
  end

endmodule
