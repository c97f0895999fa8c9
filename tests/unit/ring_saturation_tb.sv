// ===========================================================================
// ring_saturation_tb.sv
// Held FAILED_FRAMES and IDENT of the register ring
// ===========================================================================

`timescale 1ns/1ps

module ring_saturation_tb;

  localparam real CLK_HALF_NS    = 4.235;
  localparam real CLK_PERIOD_NS  = 2.0 * CLK_HALF_NS;
  localparam real RING_HALF_NS   = 25.0;
  localparam real RING_PHASE_NS  = 1.3;
  localparam real RESET_NS       = 510.0;
  localparam real SETTLE_NS      = 1200.0;
  localparam real CLEAR_LIMIT_NS = 2000.0;
  localparam real TIME_LIMIT_NS  = 12.0e6;

  localparam logic [15:0] IDENT_METAL = 16'h7D03;
  localparam logic [15:0] HELD        = 16'hFFFF;
  localparam int          HOLD_MORE   = 5000;
  localparam int          WINDOW      = 24;

  localparam logic [3:0] NODE           = 4'h6;
  localparam logic [7:0] ADDR_IDENT     = 8'h00;
  localparam logic [7:0] ADDR_CONTROL   = 8'h01;
  localparam logic [7:0] ADDR_PAIRS     = 8'h02;
  localparam logic [7:0] ADDR_DROPS     = 8'h03;
  localparam logic [7:0] ADDR_CORRECTED = 8'h10;
  localparam logic [7:0] ADDR_FAILED    = 8'h11;

  // The CLEAR write is sampled this far past a rising clk edge in every
  // trial, so the core acts on it in the same clk cycle each time.
  localparam real CLEAR_PHASE_MIN_NS = 2.0;
  localparam real CLEAR_PHASE_MAX_NS = 2.9;

  // ==========================================================================
  // Ports and unit
  // ==========================================================================

  logic        clk             = 1'b0;
  logic        rst_n           = 1'b0;
  logic        ring_clk        = 1'b0;
  logic        ring_rst_n      = 1'b0;
  logic        test_mode       = 1'b0;
  logic        ring_in_valid   = 1'b0;
  logic [31:0] ring_in_data    = 32'h0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        pair_done       = 1'b0;
  logic        pair_dropped    = 1'b0;
  logic [15:0] corrected_flips = 16'h0;
  logic        frame_failed    = 1'b0;

  register_ring u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .pair_done       (pair_done),
    .pair_dropped    (pair_dropped),
    .corrected_flips (corrected_flips),
    .frame_failed    (frame_failed)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  real last_clk_rise = 0.0;

  always @(posedge clk) last_clk_rise = $realtime;

  // ==========================================================================
  // Results
  // ==========================================================================

  int misses = 0;
  int checks = 0;

  task automatic miss(string message);
    misses++;
    $display("ring_saturation_tb: MISS %s (time %0t)", message, $time);
  endtask

  initial begin : watchdog
    #(TIME_LIMIT_NS);
    $display("ring_saturation_tb FAIL: still running after %0.1f ms", TIME_LIMIT_NS / 1.0e6);
    $fatal(1, "watchdog");
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Each clk cycle with frame_failed high is one uncorrected frame
  task automatic fail_frames(int count);
    repeat (count) begin
      @(negedge clk);
      frame_failed = 1'b1;
    end
    @(negedge clk);
    frame_failed = 1'b0;
  endtask

  // corrected_flips is one output beat's mask of corrected decisions
  task automatic correct_bits(int cycles, logic [15:0] mask);
    repeat (cycles) begin
      @(negedge clk);
      corrected_flips = mask;
    end
    @(negedge clk);
    corrected_flips = 16'h0;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // ==========================================================================
  // Ring side
  // ==========================================================================

  // A request driven at a falling ring_clk edge is answered at the next
  // rising edge and read at the falling edge after it.
  task automatic ring_request(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] value);
    logic [31:0] request;
    request = {NODE, 1'b0, write, 2'b00, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = request;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 32'h0;
    value = ring_out_data[15:0];
    if (ring_out_valid !== 1'b1 || ring_out_data[31:16] !== (request[31:16] | 16'h0800)) begin
      miss($sformatf("request %h answered as %h (valid %b)", request, ring_out_data, ring_out_valid));
      value = 16'hxxxx;
    end
  endtask

  function automatic string register_name(logic [7:0] address);
    case (address)
      ADDR_IDENT:     return "IDENT";
      ADDR_CONTROL:   return "CONTROL";
      ADDR_PAIRS:     return "PAIR_COUNT";
      ADDR_DROPS:     return "DROP_COUNT";
      ADDR_CORRECTED: return "CORRECTED_BITS";
      ADDR_FAILED:    return "FAILED_FRAMES";
      default:        return $sformatf("register %h", address);
    endcase
  endfunction

  task automatic expect_register(string step, bit write, logic [7:0] address, logic [15:0] expected);
    logic [15:0] value;
    ring_request(write, address, 16'h0, value);
    checks++;
    if (value !== expected)
      miss($sformatf("%s: %s read %h, expected %h", step, register_name(address), value, expected));
    else
      $display("ring_saturation_tb: %s: %s %h", step, register_name(address), value);
  endtask

  // The ring copies lag the core counters by up to 1 us
  task automatic expect_counters(string step, logic [15:0] failed, logic [15:0] corrected);
    #(SETTLE_NS);
    expect_register(step, 0, ADDR_FAILED, failed);
    expect_register(step, 0, ADDR_CORRECTED, corrected);
  endtask

  task automatic wait_clear_done(real start);
    logic [15:0] value;
    value = 16'h1;
    while (value !== 16'h0) begin
      if ($realtime - start > CLEAR_LIMIT_NS) begin
        miss("CLEAR did not return to 0");
        return;
      end
      ring_request(0, ADDR_CONTROL, 16'h0, value);
    end
  endtask

  // Waits for a falling ring_clk edge whose next rising edge lies in the
  // phase window after a rising clk edge
  task automatic align_ring_edge();
    real sample_ns;
    real phase;
    forever begin
      @(negedge ring_clk);
      sample_ns = $realtime + RING_HALF_NS;
      phase     = sample_ns - last_clk_rise;
      phase     = phase - CLK_PERIOD_NS * $floor(phase / CLK_PERIOD_NS);
      if (phase >= CLEAR_PHASE_MIN_NS && phase < CLEAR_PHASE_MAX_NS) return;
    end
  endtask

  // CLEAR with core events in chosen clk cycles after the write is sampled.
  // Cycle j is the cycle sampled by the first rising clk edge after the
  // j-th falling clk edge past the ring edge that samples the write.
  logic [15:0] event_flips [WINDOW + 2];
  bit          event_fail  [WINDOW + 2];

  task automatic clear_with_events();
    real start;
    align_ring_edge();
    start         = $realtime;
    ring_in_valid = 1'b1;
    ring_in_data  = {NODE, 1'b0, 1'b1, 2'b00, ADDR_CONTROL, 16'h0001};
    fork
      begin
        @(posedge ring_clk);
        for (int j = 1; j <= WINDOW + 1; j++) begin
          @(negedge clk);
          corrected_flips = event_flips[j];
          frame_failed    = event_fail[j];
        end
        @(negedge clk);
        corrected_flips = 16'h0;
        frame_failed    = 1'b0;
      end
      begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 32'h0;
        if (ring_out_valid !== 1'b1 || ring_out_data[15:0] !== 16'h1)
          miss($sformatf("CLEAR write answered %h (valid %b)", ring_out_data, ring_out_valid));
        wait_clear_done(start);
      end
    join
  endtask

  task automatic no_events();
    for (int j = 0; j < WINDOW + 2; j++) begin
      event_flips[j] = 16'h0;
      event_fail[j]  = 1'b0;
    end
  endtask

  task automatic plain_clear();
    no_events();
    clear_with_events();
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  int          clear_cycle;
  logic [15:0] failed_count;
  logic [15:0] corrected_count;

  initial begin : main
    $display("ring_saturation_tb: clk %0.2f ns, ring_clk %0.1f ns", CLK_PERIOD_NS, 2.0 * RING_HALF_NS);

    // reset, both domains
    #(RESET_NS + RING_PHASE_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // identity
    expect_register("after reset", 0, ADDR_IDENT, IDENT_METAL);
    expect_register("write to IDENT", 1, ADDR_IDENT, IDENT_METAL);
    expect_counters("after reset", 16'h0, 16'h0);

    // CORRECTED_BITS wraps
    correct_bits(4095, 16'hFFFF);
    expect_counters("65,520 corrected bits", 16'h0, 16'hFFF0);
    correct_bits(1, 16'h00FF);
    expect_counters("65,528 corrected bits", 16'h0, 16'hFFF8);
    correct_bits(1, 16'hFFFF);
    expect_counters("65,544 corrected bits", 16'h0, 16'h0008);

    // Locate the clear cycle: one corrected bit and one failed frame in each
    // cycle of the window, so both counters read the cycles from the clear on.
    for (int j = 0; j < WINDOW + 2; j++) begin
      event_flips[j] = (j >= 1 && j <= WINDOW) ? 16'h0100 : 16'h0;
      event_fail[j]  = (j >= 1 && j <= WINDOW);
    end
    clear_with_events();
    #(SETTLE_NS);
    ring_request(0, ADDR_CORRECTED, 16'h0, corrected_count);
    ring_request(0, ADDR_FAILED, 16'h0, failed_count);
    checks++;
    if (corrected_count === 16'h0 || corrected_count >= 16'(WINDOW) || $isunknown(corrected_count)) begin
      miss($sformatf("CLEAR outside the window of %0d clk cycles (CORRECTED_BITS %h)", WINDOW, corrected_count));
      clear_cycle = 0;
    end else begin
      clear_cycle = WINDOW + 1 - int'(corrected_count);
      $display("ring_saturation_tb: the core clears in cycle %0d after the CLEAR write", clear_cycle);
    end
    checks++;
    if (failed_count !== corrected_count)
      miss($sformatf("CLEAR in a window of failing frames: FAILED_FRAMES %h, CORRECTED_BITS %h",
                     failed_count, corrected_count));

    // FAILED_FRAMES up to 0xFFFF and held there
    fail_frames(int'(16'hFFFD - failed_count));
    expect_counters("65,533 failed frames", 16'hFFFD, corrected_count);
    fail_frames(1);
    expect_counters("65,534 failed frames", 16'hFFFE, corrected_count);
    fail_frames(1);
    expect_counters("65,535 failed frames", HELD, corrected_count);
    for (int k = 1; k <= 3; k++) begin
      fail_frames(1);
      expect_counters($sformatf("%0d failed frames past 0xFFFF", k), HELD, corrected_count);
    end
    fail_frames(HOLD_MORE);
    expect_counters($sformatf("%0d failed frames past 0xFFFF", HOLD_MORE + 3), HELD, corrected_count);

    // CLEAR from the held value
    plain_clear();
    expect_counters("CLEAR from 0xFFFF", 16'h0, 16'h0);
    fail_frames(2);
    expect_counters("2 failed frames after CLEAR", 16'h0002, 16'h0);

    // Held counter and a failing frame one cycle before, in and after the
    // clear cycle. The corrected bits mark where the clear fell: 2 bits in
    // the cycle before and 1 bit in the clear cycle must leave exactly 1.
    for (int offset = -1; offset <= 1; offset++) begin
      string place;
      if (offset < 0) place = "before";
      else if (offset == 0) place = "in";
      else place = "after";
      fail_frames(65535);
      expect_counters($sformatf("held before the CLEAR, frame offset %0d", offset), HELD,
                      offset < 0 ? 16'h0 : 16'h1);
      no_events();
      if (clear_cycle >= 2) begin
        event_flips[clear_cycle - 1] = 16'h0003;
        event_flips[clear_cycle]     = 16'h0004;
        event_fail[clear_cycle + offset] = 1'b1;
      end
      clear_with_events();
      expect_counters($sformatf("CLEAR from 0xFFFF, frame failing %s the clear cycle", place),
                      offset < 0 ? 16'h0 : 16'h1, 16'h1);
    end

    // a core reset releases the hold
    fail_frames(65535);
    expect_counters("held before a core reset", HELD, 16'h1);
    core_reset();
    expect_counters("after a core reset", 16'h0, 16'h0);
    fail_frames(2);
    expect_counters("2 failed frames after a core reset", 16'h0002, 16'h0);

    // the other counters saw nothing
    expect_register("end", 0, ADDR_PAIRS, 16'h0);
    expect_register("end", 0, ADDR_DROPS, 16'h0);
    expect_register("end", 0, ADDR_IDENT, IDENT_METAL);

    // $error sets the exit status and lets the result line come last
    if (misses == 0) begin
      $display("ring_saturation_tb PASS: %0d checks", checks);
    end else begin
      $error("%0d misses", misses);
      $display("ring_saturation_tb FAIL: %0d of %0d checks missed", misses, checks);
    end
    $finish;
  end

endmodule
