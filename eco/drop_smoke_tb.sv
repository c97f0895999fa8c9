// ============================================================================
// drop_smoke_tb.sv
// Smoke test of the final revision's flag and counters
// ============================================================================

`timescale 1ns/1ps

module drop_smoke_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  BEATS_IN       = 1024;
  localparam int  BEATS_OUT      = 512;
  localparam int  MAX_PAIRS      = 16;
  localparam int  PAIR_LATENCY   = 6291;
  localparam int  PAIR_PERIOD    = 6281;
  localparam int  REPEAT_PAIR    = 4;
  localparam real CLK_HALF_NS    = 4.235;
  localparam real RING_HALF_NS   = 25.0;
  localparam real RING_PHASE_NS  = 13.1;
  localparam real RESET_NS       = 510.0;
  localparam real SETTLE_NS      = 2000.0;
  localparam longint CYCLE_LIMIT = 200000;

  localparam logic [3:0]  NODE           = 4'h6;
  localparam logic [7:0]  ADDR_IDENT     = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL   = 8'h01;
  localparam logic [7:0]  ADDR_PAIRS     = 8'h02;
  localparam logic [7:0]  ADDR_CORRECTED = 8'h10;
  localparam logic [7:0]  ADDR_FAILED    = 8'h11;
  localparam logic [15:0] IDENT_VALUE    = 16'h7D02;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'h0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and failure
  // ==========================================================================

  longint cycle = 0;

  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  task automatic fail(string message);
    $display("SMOKE FAIL: %s (time %0t, cycle %0d)", message, $time, cycle);
    $fatal(1, "smoke test failed");
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT) fail("watchdog");
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Bit 32 stays set where a file gave no word.
  logic [32:0] case_in     [MAX_PAIRS * BEATS_IN];
  logic [32:0] case_out    [MAX_PAIRS * BEATS_OUT];
  logic [32:0] case_counts [MAX_PAIRS * 2];
  int          pair_total = 0;

  task automatic load_cases();
    string beats_file;
    string counts_file;
    if (!$value$plusargs("beats=%s", beats_file)) fail("no +beats file");
    if (!$value$plusargs("counts=%s", counts_file)) fail("no +counts file");
    for (int i = 0; i < MAX_PAIRS * BEATS_IN; i++) case_in[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_PAIRS * BEATS_OUT; i++) case_out[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_PAIRS * 2; i++) case_counts[i] = {1'b1, 32'h0};
    $readmemh("tests/cases/pairs_in.hex", case_in);
    $readmemh(beats_file, case_out);
    $readmemh(counts_file, case_counts);
    while (pair_total < MAX_PAIRS && case_in[pair_total * BEATS_IN + BEATS_IN - 1][32] == 1'b0)
      pair_total++;
    if (pair_total == 0) fail("no pairs in tests/cases/pairs_in.hex");
    if (case_out[pair_total * BEATS_OUT - 1][32] !== 1'b0) fail($sformatf("%s is short", beats_file));
    if (case_counts[pair_total * 2 - 1][32] !== 1'b0) fail($sformatf("%s is short", counts_file));
  endtask

  // ==========================================================================
  // Input source
  // ==========================================================================

  // Pairs go back to back with a beat offered in every cycle.
  int     source_pairs [$];
  int     source_beat  = 0;
  bit     ready_seen   = 0;
  int     expected_pairs [$];
  longint accept_cycles  [$];
  longint last_accept    = -1;
  longint period_seen    = -1;

  initial begin : source_driver
    forever begin
      @(negedge clk);
      if (llr_in_valid && ready_seen) begin
        source_beat++;
        if (source_beat == BEATS_IN) begin
          if (last_accept >= 0) begin
            period_seen = cycle - last_accept;
            if (period_seen != PAIR_PERIOD) fail($sformatf("pair period %0d, expected %0d", period_seen, PAIR_PERIOD));
          end
          expected_pairs.push_back(source_pairs.pop_front());
          accept_cycles.push_back(cycle);
          last_accept = cycle;
          source_beat = 0;
        end
      end
      if (source_pairs.size() > 0) begin
        llr_in_valid = 1'b1;
        llr_in_first = source_beat == 0;
        llr_in_data  = case_in[source_pairs[0] * BEATS_IN + source_beat][31:0];
      end else begin
        llr_in_valid = 1'b0;
        llr_in_first = 1'b0;
      end
      #0.5;
      ready_seen = llr_in_ready;
    end
  end

  // ==========================================================================
  // Output checker
  // ==========================================================================

  int     pairs_done   = 0;
  int     out_pair     = -1;
  int     out_index    = 0;
  longint latency_seen = -1;

  initial begin : output_checker
    logic [31:0] expected;
    forever begin
      @(negedge clk);
      if (hd_out_valid === 1'b1) begin
        if (out_index == 0) begin
          if (expected_pairs.size() == 0) fail("output beat with no pair accepted");
          out_pair = expected_pairs.pop_front();
        end
        expected = case_out[out_pair * BEATS_OUT + out_index][31:0];
        if (hd_out_data !== expected)
          fail($sformatf("pair %0d beat %0d: got %h, expected %h", out_pair, out_index, hd_out_data, expected));
        out_index++;
        if (out_index == BEATS_OUT) begin
          latency_seen = cycle - accept_cycles.pop_front();
          $display("pair %0d out at cycle %0d, latency %0d", out_pair, cycle, latency_seen);
          if (latency_seen != PAIR_LATENCY) fail($sformatf("pair latency %0d, expected %0d", latency_seen, PAIR_LATENCY));
          out_index = 0;
          pairs_done++;
        end
      end else if (out_index != 0) begin
        fail($sformatf("pair %0d stopped after %0d beats", out_pair, out_index));
      end
    end
  end

  // ==========================================================================
  // Ring requests
  // ==========================================================================

  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {NODE, 1'b0, write, 2'b00, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (ring_out_valid !== 1'b1 || ring_out_data[31:16] !== {NODE, 1'b1, write, 2'b00, address})
      fail($sformatf("request to %h not answered: %h", address, ring_out_data));
    value = ring_out_data[15:0];
  endtask

  task automatic ring_expect(logic [7:0] address, logic [15:0] expected, string name);
    logic [15:0] value;
    ring_access(0, address, 16'h0, value);
    $display("counts %-15s %h, expected %h", name, value, expected);
    if (value !== expected) fail($sformatf("%s read %h, expected %h", name, value, expected));
  endtask

  task automatic run_pairs(int first, int last);
    int target;
    target = pairs_done + last - first + 1;
    last_accept = -1;
    for (int p = first; p <= last; p++) source_pairs.push_back(p);
    while (pairs_done < target) @(negedge clk);
    #(SETTLE_NS);
  endtask

  function automatic logic [15:0] expected_count(int first, int last, int field);
    logic [15:0] total;
    total = 16'h0;
    for (int p = first; p <= last; p++) total = total + case_counts[2 * p + field][15:0];
    return total;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : sequence_main
    logic [15:0] value;
    load_cases();

    #(RESET_NS + RING_PHASE_NS);
    ring_rst_n = 1'b1;
    #(3.1);
    rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    ring_expect(ADDR_IDENT, IDENT_VALUE, "IDENT");
    ring_expect(ADDR_CORRECTED, 16'h0, "CORRECTED_BITS");
    ring_expect(ADDR_FAILED, 16'h0, "FAILED_FRAMES");

    // every pair once
    run_pairs(0, pair_total - 1);
    ring_expect(ADDR_PAIRS, 16'(pair_total), "PAIR_COUNT");
    ring_expect(ADDR_CORRECTED, expected_count(0, pair_total - 1, 0), "CORRECTED_BITS");
    ring_expect(ADDR_FAILED, expected_count(0, pair_total - 1, 1), "FAILED_FRAMES");

    // CLEAR, then one uncorrected pair again
    ring_access(1, ADDR_CONTROL, 16'h1, value);
    value = 16'h1;
    while (value !== 16'h0) ring_access(0, ADDR_CONTROL, 16'h0, value);
    #(SETTLE_NS);
    ring_expect(ADDR_CORRECTED, 16'h0, "CORRECTED_BITS");
    ring_expect(ADDR_FAILED, 16'h0, "FAILED_FRAMES");

    run_pairs(REPEAT_PAIR, REPEAT_PAIR);
    ring_expect(ADDR_CORRECTED, expected_count(REPEAT_PAIR, REPEAT_PAIR, 0), "CORRECTED_BITS");
    ring_expect(ADDR_FAILED, expected_count(REPEAT_PAIR, REPEAT_PAIR, 1), "FAILED_FRAMES");

    $display("FIGURE pair_latency_cycles %0d", latency_seen);
    $display("FIGURE pair_cycles %0d", period_seen);
    $display("SMOKE PASS: %0d pairs, flag on every frame's last beat, counters, CLEAR and IDENT", pairs_done);
    $finish;
  end

endmodule
