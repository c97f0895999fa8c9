// ===========================================================================
// ring_counter_tb.sv
// 32-bit CORRECTED_BITS and CORRECTED_BITS_HI of the register ring
// ===========================================================================

`timescale 1ns/1ps

module ring_counter_tb;

  localparam real CLK_HALF_NS    = 4.235;
  localparam real CLK_PERIOD_NS  = 2.0 * CLK_HALF_NS;
  localparam real RING_HALF_NS   = 25.0;
  localparam real RING_PHASE_NS  = 1.3;
  localparam real RESET_NS       = 510.0;
  localparam real SETTLE_NS      = 1200.0;
  localparam real LAG_NS         = 1050.0;
  localparam real CLEAR_LIMIT_NS = 2000.0;
  localparam real TIME_LIMIT_NS  = 5.0e6;

  localparam logic [15:0] IDENT_COUNTER = 16'h7D04;
  localparam logic [31:0] TOP           = 32'hFFFF_FFFF;
  localparam int          WINDOW        = 24;
  localparam int          EDGE_PAIRS    = 320;
  localparam int          EDGE_REFRESH  = 20;
  localparam int          LAG_TRIALS    = 48;
  localparam int          LAG_READS     = 14;

  localparam logic [3:0] NODE           = 4'h6;
  localparam logic [7:0] ADDR_IDENT     = 8'h00;
  localparam logic [7:0] ADDR_CONTROL   = 8'h01;
  localparam logic [7:0] ADDR_PAIRS     = 8'h02;
  localparam logic [7:0] ADDR_DROPS     = 8'h03;
  localparam logic [7:0] ADDR_CORRECTED = 8'h10;
  localparam logic [7:0] ADDR_FAILED    = 8'h11;
  localparam logic [7:0] ADDR_HIGH      = 8'h12;

  // The CLEAR write is sampled this far past a rising clk edge in every
  // trial, so the core acts on it in the same clk cycle each time.
  localparam real CLEAR_PHASE_MIN_NS = 2.0;
  localparam real CLEAR_PHASE_MAX_NS = 2.9;

  // ==========================================================================
  // Ports and unit
  // ==========================================================================

  logic        clk             = 1'b0;
  logic        rst_n           = 1'b1;
  logic        ring_clk        = 1'b0;
  logic        ring_rst_n      = 1'b1;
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

  string case_name = "";
  int    misses    = 0;
  int    checks    = 0;

  task automatic miss(string message);
    misses++;
    $display("ring_counter_tb: MISS %s (time %0t)", message, $time);
  endtask

  task automatic check(bit passed, string message);
    checks++;
    if (!passed) miss(message);
  endtask

  initial begin : watchdog
    #(TIME_LIMIT_NS);
    $display("ring_counter_tb %s FAIL: still running after %0.1f ms", case_name, TIME_LIMIT_NS / 1.0e6);
    $fatal(1, "watchdog");
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // corrected_flips is one output beat's mask of corrected decisions
  task automatic correct_bits(int beats, logic [15:0] mask);
    repeat (beats) begin
      @(negedge clk);
      corrected_flips = mask;
    end
    @(negedge clk);
    corrected_flips = 16'h0;
  endtask

  // The count is deposited, because reaching the top by corrections alone
  // takes 2^28 beats, 2.3 s of simulated time. The count changes only on a
  // counted event, so the deposit stands until the next one.
  logic [31:0] deposit_value;

  task automatic deposit(logic [31:0] value);
    @(negedge clk);
    deposit_value = value;
    force u_dut.u_core_domain.corrected_count = deposit_value;
    release u_dut.u_core_domain.corrected_count;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Ring side
  // ==========================================================================

  function automatic logic [31:0] request_word(bit write, logic [7:0] address, logic [15:0] data);
    return {NODE, 1'b0, write, 2'b00, address, data};
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      ADDR_IDENT:     return "IDENT";
      ADDR_CONTROL:   return "CONTROL";
      ADDR_PAIRS:     return "PAIR_COUNT";
      ADDR_DROPS:     return "DROP_COUNT";
      ADDR_CORRECTED: return "CORRECTED_BITS";
      ADDR_FAILED:    return "FAILED_FRAMES";
      ADDR_HIGH:      return "CORRECTED_BITS_HI";
      default:        return $sformatf("register %h", address);
    endcase
  endfunction

  // Requests go out in consecutive ring_clk slots. Each is driven at a
  // falling edge, answered at the next rising edge and read at the falling
  // edge after it.
  task automatic ring_burst(logic [31:0] requests [$], output logic [15:0] values [$]);
    values = {};
    for (int k = 0; k <= requests.size(); k++) begin
      @(negedge ring_clk);
      if (k > 0) begin
        if (ring_out_valid !== 1'b1 || ring_out_data[31:16] !== (requests[k - 1][31:16] | 16'h0800)) begin
          miss($sformatf("request %h answered as %h (valid %b)", requests[k - 1], ring_out_data, ring_out_valid));
          values.push_back(16'hxxxx);
        end else begin
          values.push_back(ring_out_data[15:0]);
        end
      end
      if (k < requests.size()) begin
        ring_in_valid = 1'b1;
        ring_in_data  = requests[k];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data  = 32'h0;
      end
    end
  endtask

  task automatic ring_request(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] value);
    logic [15:0] values [$];
    ring_burst('{request_word(write, address, data)}, values);
    value = values[0];
  endtask

  task automatic expect_register(string step, bit write, logic [7:0] address, logic [15:0] data,
                                 logic [15:0] expected);
    logic [15:0] value;
    ring_request(write, address, data, value);
    check(value === expected, $sformatf("%s: %s %s %h, expected %h", step, write ? "write to" : "read of",
                                        register_name(address), value, expected));
    if (value === expected)
      $display("ring_counter_tb: %s: %s %s %h", step, write ? "write to" : "read of", register_name(address), value);
  endtask

  task automatic read(string step, logic [7:0] address, logic [15:0] expected);
    expect_register(step, 0, address, 16'h0, expected);
  endtask

  // A read of 0x10 and then of 0x12, after the copies have settled
  task automatic expect_count(string step, logic [31:0] expected);
    #(SETTLE_NS);
    read(step, ADDR_CORRECTED, expected[15:0]);
    read(step, ADDR_HIGH, expected[31:16]);
  endtask

  // ==========================================================================
  // CLEAR
  // ==========================================================================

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

  // Core events in chosen clk cycles after the CLEAR write is sampled.
  // Cycle j is the one sampled by the first rising clk edge after the j-th
  // falling clk edge past the ring edge that samples the write.
  logic [15:0] event_flips [WINDOW + 2];
  bit          event_pair  [WINDOW + 2];

  task automatic no_events();
    for (int j = 0; j < WINDOW + 2; j++) begin
      event_flips[j] = 16'h0;
      event_pair[j]  = 1'b0;
    end
  endtask

  task automatic clear_with_events();
    real start;
    align_ring_edge();
    start         = $realtime;
    ring_in_valid = 1'b1;
    ring_in_data  = request_word(1, ADDR_CONTROL, 16'h0001);
    fork
      begin
        @(posedge ring_clk);
        for (int j = 1; j <= WINDOW + 1; j++) begin
          @(negedge clk);
          corrected_flips = event_flips[j];
          pair_done       = event_pair[j];
        end
        @(negedge clk);
        corrected_flips = 16'h0;
        pair_done       = 1'b0;
      end
      begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 32'h0;
        check(ring_out_valid === 1'b1 && ring_out_data[15:0] === 16'h1,
              $sformatf("CLEAR write answered %h (valid %b)", ring_out_data, ring_out_valid));
        wait_clear_done(start);
      end
    join
  endtask

  task automatic plain_clear();
    no_events();
    clear_with_events();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic run_ident();
    read("after reset", ADDR_IDENT, IDENT_COUNTER);
    expect_register("write to IDENT", 1, ADDR_IDENT, 16'h1234, IDENT_COUNTER);
    read("after reset", ADDR_HIGH, 16'h0);
    expect_count("after reset", 32'h0);
    read("after reset", ADDR_FAILED, 16'h0);
  endtask

  // 4,096 beats of 16 corrections carry into bit 16
  task automatic run_carry();
    correct_bits(4095, 16'hFFFF);
    expect_count("4,095 beats of 16", 32'h0000_FFF0);
    correct_bits(1, 16'hFFFF);
    expect_count("4,096 beats of 16", 32'h0001_0000);
    correct_bits(1, 16'h00FF);
    expect_count("and 8 more", 32'h0001_0008);
    read("end", ADDR_FAILED, 16'h0);
    read("end", ADDR_PAIRS, 16'h0);
  endtask

  // The high half comes from the copy that answered 0x10, not from the copy
  // that stands when 0x12 is read
  task automatic run_read_across_carry();
    deposit(32'h0002_FFF0);
    #(SETTLE_NS);
    read("before the carry", ADDR_CORRECTED, 16'hFFF0);
    correct_bits(1, 16'hFFFF);
    #(SETTLE_NS);
    read("carry and refresh since the read of 0x10", ADDR_HIGH, 16'h0002);
    read("carry and refresh since the read of 0x10", ADDR_HIGH, 16'h0002);
    expect_count("read again", 32'h0003_0000);
  endtask

  // The count is deposited anew in every clk cycle with equal halves, so
  // every refresh changes both, and a read of 0x12 must give the halves of
  // the read of 0x10 in the slot before it. One to three reads of 0x10 go
  // before each read of 0x12, in a varying number, so that the refreshes
  // land on the answering edges of both requests.
  bit          stepping   = 1'b0;
  logic [15:0] step_value = 16'h0;
  real         step_ns [int];

  always @(negedge clk) begin
    if (stepping) begin
      step_value = step_value + 16'h1;
      step_ns[step_value] = $realtime;
      deposit_value = {step_value, step_value};
      force u_dut.u_core_domain.corrected_count = deposit_value;
      release u_dut.u_core_domain.corrected_count;
    end
  end

  task automatic run_answer_edge();
    logic [31:0] requests [$];
    logic [15:0] values [$];
    logic [15:0] pattern;
    logic [15:0] low;
    logic [15:0] last;
    real         first_ns;
    real         answer_ns;
    int          refreshed;
    int          torn;
    int          stale;

    step_ns[16'h0] = 0.0;
    stepping = 1'b1;
    #(SETTLE_NS);
    pattern = 16'hACE1;
    for (int k = 0; k < EDGE_PAIRS; k++) begin
      pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
      repeat (1 + pattern % 3) requests.push_back(request_word(0, ADDR_CORRECTED, 16'h0));
      requests.push_back(request_word(k[0], ADDR_HIGH, 16'(k)));
    end
    requests.push_back(request_word(0, ADDR_CORRECTED, 16'h0));
    @(negedge ring_clk);
    first_ns = $realtime + 3.0 * RING_HALF_NS;
    ring_burst(requests, values);
    stepping = 1'b0;

    // Request i is answered at the rising edge i ring periods after the first
    last      = 16'h0;
    low       = 16'h0;
    refreshed = 0;
    torn      = 0;
    stale     = 0;
    for (int i = 0; i < requests.size(); i++) begin
      answer_ns = first_ns + 2.0 * RING_HALF_NS * i;
      if (requests[i][23:16] == ADDR_HIGH) begin
        checks++;
        if (values[i] !== low) begin
          torn++;
          if (torn <= 5) miss($sformatf("request %0d: CORRECTED_BITS %h, then CORRECTED_BITS_HI %h", i, low, values[i]));
        end
        if (values[i + 1] !== low) refreshed++;
        continue;
      end
      low = values[i];
      checks++;
      if ($isunknown(low) || low < last || !step_ns.exists(low) || step_ns[low] > answer_ns ||
          (step_ns.exists(low + 16'h1) && step_ns[low + 16'h1] < answer_ns - LAG_NS)) begin
        stale++;
        if (stale <= 5) miss($sformatf("request %0d: count %h is not one of the last 1,050 ns", i, low));
      end
      last = low;
    end
    $display("ring_counter_tb: %0d read pairs, %0d with a refresh on the answering edge of 0x10 or between the reads",
             EDGE_PAIRS, refreshed);
    check(torn == 0, $sformatf("%0d of %0d read pairs torn", torn, EDGE_PAIRS));
    check(refreshed >= EDGE_REFRESH, $sformatf("only %0d read pairs met a refresh", refreshed));
  endtask

  // The top holds, by a deposit and by the add that passes it, until a CLEAR
  task automatic run_hold();
    deposit(32'hFFFF_FFF5);
    expect_count("deposit", 32'hFFFF_FFF5);
    correct_bits(1, 16'h03FF);
    expect_count("10 corrections to the top", TOP);
    deposit(32'hFFFF_FFF5);
    correct_bits(1, 16'hFFFF);
    expect_count("16 corrections past the top", TOP);
    correct_bits(5000, 16'hFFFF);
    expect_count("5,000 beats of 16 more", TOP);
    deposit(32'hFFFF_FFFE);
    correct_bits(1, 16'h8001);
    expect_count("2 corrections past the top", TOP);
    plain_clear();
    #(SETTLE_NS);
    read("CLEAR from the top, latch before a request to 0x10", ADDR_HIGH, 16'hFFFF);
    expect_count("CLEAR from the top", 32'h0);
    correct_bits(1, 16'h0007);
    expect_count("3 corrections after the CLEAR", 32'h0000_0003);
  endtask

  // Corrections meet a CLEAR. A first CLEAR with one corrected bit and one
  // finished pair in every cycle of the window finds the clear cycle, and a
  // pair in the cycle before it and in it marks each later CLEAR, so that
  // PAIR_COUNT reads 1 only when the clear fell in the same cycle.
  task automatic run_clear_cycle();
    logic [15:0] pairs;
    logic [15:0] corrected;
    int          clear_cycle;

    for (int j = 0; j < WINDOW + 2; j++) begin
      event_flips[j] = (j >= 1 && j <= WINDOW) ? 16'h0100 : 16'h0;
      event_pair[j]  = (j >= 1 && j <= WINDOW);
    end
    deposit(32'h1234_5678);
    clear_with_events();
    #(SETTLE_NS);
    ring_request(0, ADDR_PAIRS, 16'h0, pairs);
    ring_request(0, ADDR_CORRECTED, 16'h0, corrected);
    check(pairs !== 16'h0 && pairs < 16'(WINDOW) && !$isunknown(pairs),
          $sformatf("CLEAR outside the window of %0d clk cycles (PAIR_COUNT %h)", WINDOW, pairs));
    clear_cycle = (pairs !== 16'h0 && pairs < 16'(WINDOW) && !$isunknown(pairs)) ? WINDOW + 1 - int'(pairs) : 0;
    if (clear_cycle > 0) $display("ring_counter_tb: the core clears in cycle %0d after the CLEAR write", clear_cycle);
    check(corrected === pairs, $sformatf("CLEAR in a window of corrections: CORRECTED_BITS %h, PAIR_COUNT %h",
                                         corrected, pairs));
    read("after the window", ADDR_HIGH, 16'h0);

    for (int offset = -1; offset <= 1; offset++) begin
      string place;
      place = (offset < 0) ? "before" : (offset == 0) ? "in" : "after";
      deposit(TOP);
      correct_bits(1, 16'h0001);
      expect_count($sformatf("held before the CLEAR, corrections %s the clear cycle", place), TOP);
      no_events();
      if (clear_cycle >= 2) begin
        event_pair[clear_cycle - 1]      = 1'b1;
        event_pair[clear_cycle]          = 1'b1;
        event_flips[clear_cycle + offset] = 16'h001F;
      end
      clear_with_events();
      #(SETTLE_NS);
      read($sformatf("marks of the clear cycle, corrections %s it", place), ADDR_PAIRS, 16'h1);
      expect_count($sformatf("CLEAR from the top, 5 corrections %s the clear cycle", place),
                   offset < 0 ? 32'h0 : 32'h5);
      plain_clear();
    end
  endtask

  // A new count crosses through the held register and the two flops of the
  // synchronizer, so the first three ring_clk edges at or after the clk edge
  // that changes the count still answer the old one. Each trial adds one
  // correction at a clk edge placed a little later in the refresh cycle and
  // reads 0x10 in every ring slot around it.
  real clk_edge_ns;

  task automatic run_least_lag();
    logic [31:0] requests [$];
    logic [15:0] values [$];
    logic [15:0] old_count;
    real         first_ns;
    real         answer_ns;
    int          after;
    int          soonest;

    for (int k = 0; k < LAG_READS; k++) requests.push_back(request_word(0, ADDR_CORRECTED, 16'h0));
    soonest = LAG_READS;
    for (int trial = 0; trial < LAG_TRIALS; trial++) begin
      #(SETTLE_NS);
      old_count = 16'(trial);
      @(negedge ring_clk);
      first_ns = $realtime + 3.0 * RING_HALF_NS;
      fork
        ring_burst(requests, values);
        begin
          #(4.0 * RING_HALF_NS);
          repeat ((trial * 5) % 37) @(negedge clk);
          @(negedge clk);
          corrected_flips = 16'h0001;
          @(posedge clk);
          clk_edge_ns = $realtime;
          @(negedge clk);
          corrected_flips = 16'h0;
        end
      join

      after = 0;
      for (int i = 0; i < LAG_READS; i++) begin
        answer_ns = first_ns + 2.0 * RING_HALF_NS * i;
        check(values[i] === old_count || values[i] === old_count + 16'h1,
              $sformatf("trial %0d: read %0d gave %h around the change from %h", trial, i, values[i], old_count));
        if (answer_ns < clk_edge_ns) continue;
        after++;
        if (values[i] === old_count + 16'h1 && after < soonest) soonest = after;
        if (after <= 3)
          check(values[i] === old_count, $sformatf("trial %0d: ring_clk edge %0d at or after the changing clk edge read the new count %h",
                                                trial, after, values[i]));
      end
    end
    $display("ring_counter_tb: the soonest new count came at ring_clk edge %0d at or after the changing clk edge", soonest);
    #(SETTLE_NS);
    read("after the trials", ADDR_CORRECTED, 16'(LAG_TRIALS));
  endtask

  // A request to 0x12 before any to 0x10 finds the latch as reset
  task automatic run_high_first();
    deposit(32'h0005_0123);
    #(SETTLE_NS);
    read("no request to 0x10 yet", ADDR_HIGH, 16'h0);
    expect_register("no request to 0x10 yet", 1, ADDR_HIGH, 16'hFFFF, 16'h0);
    read("no request to 0x10 yet", ADDR_HIGH, 16'h0);
    read("first request to 0x10", ADDR_CORRECTED, 16'h0123);
    read("after the first request to 0x10", ADDR_HIGH, 16'h0005);
  endtask

  // A write to 0x10 latches as a read does and changes no count. A write to
  // 0x12 answers like a read and changes nothing.
  task automatic run_writes();
    deposit(32'h0002_0010);
    #(SETTLE_NS);
    expect_register("write to 0x10", 1, ADDR_CORRECTED, 16'hFFFF, 16'h0010);
    read("after a write to 0x10", ADDR_HIGH, 16'h0002);
    read("after a write to 0x10", ADDR_CORRECTED, 16'h0010);
    deposit(32'h0009_0020);
    #(SETTLE_NS);
    expect_register("write to 0x12", 1, ADDR_HIGH, 16'h1234, 16'h0002);
    read("after a write to 0x12", ADDR_HIGH, 16'h0002);
    expect_register("write to 0x10", 1, ADDR_CORRECTED, 16'h0000, 16'h0020);
    read("after a write to 0x10", ADDR_HIGH, 16'h0009);
    expect_count("after the writes", 32'h0009_0020);
  endtask

  // A core reset clears the count and leaves the latch
  task automatic run_core_reset();
    deposit(32'h0004_1230);
    #(SETTLE_NS);
    read("before the core reset", ADDR_CORRECTED, 16'h1230);
    fork
      core_reset();
      begin
        #(RESET_NS / 2.0);
        read("in the core reset", ADDR_HIGH, 16'h0004);
        read("in the core reset", ADDR_CORRECTED, 16'h1230);
      end
    join
    #(SETTLE_NS);
    read("after the core reset", ADDR_HIGH, 16'h0004);
    expect_count("after the core reset", 32'h0);
    correct_bits(1, 16'h0003);
    expect_count("2 corrections after the core reset", 32'h0000_0002);
  endtask

  // A ring reset clears the latch and leaves the count
  task automatic run_ring_reset();
    deposit(32'h0004_1230);
    #(SETTLE_NS);
    read("before the ring reset", ADDR_CORRECTED, 16'h1230);
    ring_reset();
    read("after the ring reset", ADDR_HIGH, 16'h0);
    expect_count("after the ring reset", 32'h0004_1230);
    read("after the ring reset", ADDR_IDENT, IDENT_COUNTER);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("case=%s", case_name));
    $display("ring_counter_tb: case %s, clk %0.2f ns, ring_clk %0.1f ns", case_name, CLK_PERIOD_NS,
             2.0 * RING_HALF_NS);
    no_events();

    // Both resets fall after the start, so that the registers whose clock
    // is gated in reset see the edge of their asynchronous reset.
    #1.0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + RING_PHASE_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    case (case_name)
      "ident":             run_ident();
      "carry":             run_carry();
      "read_across_carry": run_read_across_carry();
      "answer_edge":       run_answer_edge();
      "least_lag":         run_least_lag();
      "hold":              run_hold();
      "clear_cycle":       run_clear_cycle();
      "high_first":        run_high_first();
      "writes":            run_writes();
      "core_reset":        run_core_reset();
      "ring_reset":        run_ring_reset();
      default:             miss($sformatf("unknown case '%s'", case_name));
    endcase

    // $error sets the exit status and lets the result line come last
    if (misses == 0 && checks > 0) begin
      $display("ring_counter_tb %s PASS: %0d checks", case_name, checks);
    end else begin
      $error("%0d misses", misses);
      $display("ring_counter_tb %s FAIL: %0d of %0d checks missed", case_name, misses, checks);
    end
    $finish;
  end

endmodule
