// ============================================================================
// compact_lockstep_tb.sv
// Release 1.4 and the compact derivative in lockstep
// ============================================================================

`timescale 1ns/1ps

module compact_lockstep_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  BEATS_IN      = 1024;
  localparam int  DRAIN_CYCLES  = 6600;
  localparam real CLK_NS        = 8.47;
  localparam real RING_HALF_NS  = 25.0;
  localparam real RESET_NS      = 510.0;
  localparam real EDGE_GUARD_NS = 0.2;

  localparam logic [3:0] NODE = 4'h6;
  localparam logic [7:0] ADDRESSES [10] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h10, 8'h11, 8'h12, 8'h13, 8'h80};

  // ==========================================================================
  // Ports and the two designs
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        llr_in_valid  = 1'b0;
  logic        llr_in_first  = 1'b0;
  logic [31:0] llr_in_data   = 32'h0;
  logic        ring_clk      = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data  = 32'h0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [8:0]  scan_in       = 9'h0;

  logic        release_llr_in_ready;
  logic        release_hd_out_valid;
  logic [31:0] release_hd_out_data;
  logic        release_ring_out_valid;
  logic [31:0] release_ring_out_data;
  logic [8:0]  release_scan_out;

  logic        compact_llr_in_ready;
  logic        compact_hd_out_valid;
  logic [31:0] compact_hd_out_data;
  logic        compact_ring_out_valid;
  logic [31:0] compact_ring_out_data;
  logic [8:0]  compact_scan_out;

  release14_sundress_tpd u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .llr_in_valid   (llr_in_valid),
    .llr_in_first   (llr_in_first),
    .llr_in_data    (llr_in_data),
    .llr_in_ready   (release_llr_in_ready),
    .hd_out_valid   (release_hd_out_valid),
    .hd_out_data    (release_hd_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (release_ring_out_valid),
    .ring_out_data  (release_ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out)
  );

  sundress_tpd u_compact (
    .clk            (clk),
    .rst_n          (rst_n),
    .llr_in_valid   (llr_in_valid),
    .llr_in_first   (llr_in_first),
    .llr_in_data    (llr_in_data),
    .llr_in_ready   (compact_llr_in_ready),
    .hd_out_valid   (compact_hd_out_valid),
    .hd_out_data    (compact_hd_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (compact_ring_out_valid),
    .ring_out_data  (compact_ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (compact_scan_out)
  );

  // ==========================================================================
  // Options, clocks and random numbers
  // ==========================================================================

  string       test_name  = "ready";
  int unsigned seed       = 1;
  real         ring_phase = 0.0;

  int unsigned source_random = 32'h2545_F491;
  int unsigned ring_random   = 32'h9E37_79B9;
  int unsigned test_random   = 32'h7F4A_7C15;

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_below(ref int unsigned state, input int unsigned limit);
    return next_random(state) % limit;
  endfunction

  initial begin : core_clock
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  // The seed sets the ring clock's phase against clk
  initial begin : ring_clock
    void'($value$plusargs("seed=%d", seed));
    ring_phase = 1.1 + real'((seed * 53) % 89) * 0.55;
    #(ring_phase);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  longint cycle      = 0;
  longint ring_cycle = 0;
  longint cycle_limit = 150000;
  longint compares   = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      $display("LOCKSTEP FAIL: watchdog, run longer than %0d clk cycles", cycle_limit);
      $fatal(1, "lockstep watchdog");
    end
  end

  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  task automatic differ(string port, logic [31:0] release_value, logic [31:0] compact_value, string clock_name);
    $display("LOCKSTEP FAIL: %s differs at clk cycle %0d, ring_clk cycle %0d (%0.2f ns, %s): release 1.4 %h, compact %h",
             port, cycle, ring_cycle, $realtime, clock_name, release_value, compact_value);
    $fatal(1, "lockstep difference");
  endtask

  // Every port is compared in the middle of every cycle of both clocks, where
  // it has settled after the edge.
  task automatic compare_ports(string clock_name);
    compares++;
    if (release_llr_in_ready !== compact_llr_in_ready)
      differ("llr_in_ready", 32'(release_llr_in_ready), 32'(compact_llr_in_ready), clock_name);
    if (release_hd_out_valid !== compact_hd_out_valid)
      differ("hd_out_valid", 32'(release_hd_out_valid), 32'(compact_hd_out_valid), clock_name);
    if (release_hd_out_data !== compact_hd_out_data)
      differ("hd_out_data", release_hd_out_data, compact_hd_out_data, clock_name);
    if (release_ring_out_valid !== compact_ring_out_valid)
      differ("ring_out_valid", 32'(release_ring_out_valid), 32'(compact_ring_out_valid), clock_name);
    if (release_ring_out_data !== compact_ring_out_data)
      differ("ring_out_data", release_ring_out_data, compact_ring_out_data, clock_name);
    if (release_scan_out !== compact_scan_out)
      differ("scan_out", 32'(release_scan_out), 32'(compact_scan_out), clock_name);
  endtask

  always @(negedge clk) compare_ports("clk");
  always @(negedge ring_clk) compare_ports("ring_clk");

  // ==========================================================================
  // Traffic counts
  // ==========================================================================

  int  pairs_in       = 0;
  int  pairs_out      = 0;
  int  beats_out      = 0;
  int  answers        = 0;
  int  rx_count       = 0;
  int  core_resets    = 0;
  int  ring_resets    = 0;
  int  both_resets    = 0;
  int  marked_in_pair = 0;
  int  early_accepts  = 0;
  int  pairs_mark     = 0;

  // The last beat of a pair carries frame 1 of row (15, 15)
  always @(negedge clk) begin
    if (release_hd_out_valid === 1'b1) begin
      beats_out++;
      if (release_hd_out_data[24:16] === 9'h1FF) pairs_out++;
    end
  end

  always @(negedge ring_clk) begin
    if (release_ring_out_valid === 1'b1 && release_ring_out_data[31:28] == NODE && release_ring_out_data[27])
      answers++;
  end

  // ==========================================================================
  // Input source
  // ==========================================================================

  typedef struct {
    logic [31:0] data;
    logic        first;
    int          gap;
    longint      not_before;
  } beat_t;

  beat_t  source_queue [$];
  beat_t  source_current;
  bit     source_busy   = 0;
  bit     source_filler = 0;
  bit     source_abort  = 0;
  bit     ready_seen    = 0;
  longint last_accept   = 0;
  longint release_cycle = -1;

  // Framing as the block sees it, for the counts and for placing events. A
  // beat offered from a core reset's release is taken at the fourth edge.
  task automatic count_accept(beat_t item, bit filler);
    if (release_cycle >= 0) begin
      if (cycle - release_cycle == 4) early_accepts++;
      else $display("first beat after core reset taken at edge %0d", cycle - release_cycle);
      release_cycle = -1;
    end
    if (!filler && item.first) begin
      if (rx_count > 0) marked_in_pair++;
      rx_count = 1;
    end else if (rx_count > 0) begin
      rx_count++;
    end
    if (rx_count == BEATS_IN) begin
      pairs_in++;
      rx_count = 0;
    end
  endtask

  initial begin : source_driver
    beat_t filler_beat;
    filler_beat.first = 1'b0;
    forever begin
      @(negedge clk);

      // handshake of the last edge
      if (llr_in_valid && ready_seen) begin
        last_accept = cycle;
        count_accept(source_current, !source_busy);
        source_busy = 0;
      end
      if (source_abort) begin
        source_busy  = 0;
        source_abort = 0;
      end

      // next beat
      if (!source_busy && source_queue.size() > 0) begin
        if (cycle >= source_queue[0].not_before && cycle >= last_accept + source_queue[0].gap) begin
          source_current = source_queue.pop_front();
          source_busy    = 1;
        end
      end

      // The idle input carries random data and marks, which must be ignored
      if (source_busy) begin
        llr_in_valid = 1'b1;
        llr_in_first = source_current.first;
        llr_in_data  = source_current.data;
      end else begin
        llr_in_valid = source_filler;
        llr_in_first = source_filler ? 1'b0 : 1'(random_below(source_random, 2));
        llr_in_data  = next_random(source_random);
      end
      scan_in = 9'(next_random(source_random));

      #0.5;
      ready_seen = release_llr_in_ready === 1'b1;
    end
  end

  function automatic beat_t make_beat(bit first, int gap, longint not_before);
    beat_t item;
    item.data       = next_random(test_random);
    item.first      = first;
    item.gap        = gap;
    item.not_before = not_before;
    return item;
  endfunction

  // Gap kind 0 is back to back, 1 random
  function automatic int random_gap(int gap_kind);
    int gap;
    gap = 0;
    if (gap_kind == 1) begin
      case (random_below(test_random, 10))
        0, 1:    gap = 1 + random_below(test_random, 3);
        2:       gap = 4 + random_below(test_random, 37);
        default: gap = 0;
      endcase
      if (random_below(test_random, 1500) == 0) gap = 300 + random_below(test_random, 1500);
    end
    return gap;
  endfunction

  // Part of a pair, with beat 0 marked
  task automatic queue_beats(int first_beat, int count, int gap_kind);
    for (int b = first_beat; b < first_beat + count; b++)
      source_queue.push_back(make_beat(b == 0, random_gap(gap_kind), 0));
  endtask

  task automatic queue_pair(int gap_kind);
    queue_beats(0, BEATS_IN, gap_kind);
  endtask

  // One beat in 6.25 cycles on a fixed schedule
  task automatic queue_paced(longint start, int slot);
    for (int b = 0; b < BEATS_IN; b++)
      source_queue.push_back(make_beat(b == 0, 0, start + ((slot + b) * 25) / 4));
  endtask

  task automatic source_stop();
    source_queue.delete();
    source_abort = 1;
    @(negedge clk);
  endtask

  function automatic bit source_idle();
    return source_queue.size() == 0 && !source_busy;
  endfunction

  // ==========================================================================
  // Ring traffic
  // ==========================================================================

  bit ring_dense = 0;
  bit ring_all   = 0;

  // Requests for this node, with the odd CLEAR, a stray zero field or an
  // answered packet, between packets for other nodes and idle slots. Around
  // a ring reset every slot carries a request for this node.
  function automatic logic [31:0] ring_packet(output logic valid);
    logic [31:0] word;
    logic [7:0]  address;
    logic        write;
    logic        answered;
    logic [1:0]  zero;
    word  = next_random(ring_random);
    valid = ring_all || (ring_dense ? (random_below(ring_random, 8) != 0) : 1'(word[31]));
    if (!ring_all && !ring_dense && random_below(ring_random, 4) == 0) return word;
    address  = ADDRESSES[random_below(ring_random, 10)];
    write    = 1'(random_below(ring_random, 2));
    answered = !ring_all && random_below(ring_random, 16) == 0;
    zero     = (!ring_all && random_below(ring_random, 16) == 0) ? word[25:24] : 2'b00;
    if (address == 8'h01 && write && random_below(ring_random, 16) != 0) word[0] = 1'b0;
    return {NODE, answered, write, zero, address, word[15:0]};
  endfunction

  initial begin : ring_driver
    logic valid;
    forever begin
      @(negedge ring_clk);
      ring_in_data  = ring_packet(valid);
      ring_in_valid = valid;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A reset input moves only away from the edges of both clocks, so the two
  // designs see the same edge count in any simulator.
  function automatic bit near_edges();
    real clk_phase;
    real ring_phase_now;
    clk_phase      = $realtime - CLK_NS / 2.0 * $floor($realtime / (CLK_NS / 2.0));
    ring_phase_now = $realtime - ring_phase;
    ring_phase_now = ring_phase_now - RING_HALF_NS * $floor(ring_phase_now / RING_HALF_NS);
    return clk_phase < EDGE_GUARD_NS || CLK_NS / 2.0 - clk_phase < EDGE_GUARD_NS ||
           ring_phase_now < EDGE_GUARD_NS || RING_HALF_NS - ring_phase_now < EDGE_GUARD_NS;
  endfunction

  task automatic settle_off_edges();
    while (near_edges()) #(EDGE_GUARD_NS);
  endtask

  // The source offers filler beats while the core is in reset, and a marked
  // beat from a few cycles before release, so that the first cycle in which
  // the block can accept it has an access.
  task automatic core_reset_with_marked_beat(bit ring_too, int gap_kind);
    real start;
    real length;
    settle_off_edges();
    $display("%s at clk cycle %0d, beat %0d of the pair in flight, %0d beats out",
             ring_too ? "both resets" : "core reset", cycle, rx_count, beats_out);
    length = RESET_NS + real'(random_below(test_random, 120));
    start  = $realtime;
    rst_n  = 1'b0;
    if (ring_too) begin
      ring_rst_n = 1'b0;
      ring_all   = 1;
    end
    core_resets += !ring_too;
    both_resets += ring_too;
    source_stop();
    source_filler = 1;
    rx_count      = 0;
    #(length - ($realtime - start) - 3.0 * CLK_NS);
    source_filler = 0;
    queue_pair(gap_kind);
    #(start + length - $realtime);
    settle_off_edges();
    rst_n = 1'b1;
    if (ring_too) ring_rst_n = 1'b1;
    release_cycle = cycle;
    if (ring_too) begin
      repeat (8) @(negedge ring_clk);
      ring_all = 0;
    end
  endtask

  // Requests come in every ring slot around the release
  task automatic ring_reset_alone();
    real length;
    settle_off_edges();
    $display("ring reset at ring_clk cycle %0d, beat %0d of the pair in flight", ring_cycle, rx_count);
    length     = RESET_NS + real'(random_below(test_random, 60));
    ring_all   = 1;
    ring_rst_n = 1'b0;
    ring_resets++;
    #(length);
    settle_off_edges();
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    ring_all = 0;
  endtask

  // Core reset and ring reset held together from time zero
  task automatic start_up();
    #(RESET_NS + ring_phase + 3.1);
    settle_off_edges();
    ring_rst_n = 1'b1;
    #(0.37 * CLK_NS + real'(random_below(test_random, 40)));
    settle_off_edges();
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  // A pair must have come in since the last event, so that it decodes while
  // the next one is received
  task automatic wait_mid_pair();
    int beat;
    beat = 100 + random_below(test_random, 900);
    while (pairs_in <= pairs_mark) @(negedge clk);
    while (!(rx_count >= beat)) @(negedge clk);
    pairs_mark = pairs_in;
    repeat (random_below(test_random, 3)) @(negedge clk);
    #(real'(random_below(test_random, 40)) * CLK_NS / 80.0);
  endtask

  task automatic wait_output_beat();
    int beat;
    beat = beats_out + 10 + random_below(test_random, 480);
    while (beats_out < beat) @(negedge clk);
    pairs_mark = pairs_in;
    #(real'(random_below(test_random, 40)) * CLK_NS / 80.0);
  endtask

  task automatic drain();
    while (!source_idle()) @(negedge clk);
    repeat (DRAIN_CYCLES) @(negedge clk);
    repeat (4) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_ready();
    for (int p = 0; p < 4; p++) queue_pair(0);
  endtask

  task automatic run_linerate();
    longint start;
    start = cycle + 2;
    for (int p = 0; p < 3; p++) queue_paced(start, p * BEATS_IN);
  endtask

  task automatic run_random();
    ring_dense = 1;
    for (int p = 0; p < 4; p++) queue_pair(1);
  endtask

  // Partial pairs cut after an even or an odd beat, at the last beat and at
  // the first, with unmarked beats between pairs
  task automatic run_midpair();
    int gap_kind;
    gap_kind = seed % 2;
    queue_beats(40, 9, gap_kind);
    queue_pair(gap_kind);
    queue_beats(0, 2 * (1 + random_below(test_random, 500)), gap_kind);
    queue_beats(0, 1 + 2 * random_below(test_random, 500), gap_kind);
    queue_beats(0, BEATS_IN - 1, gap_kind);
    queue_pair(gap_kind);
    queue_beats(300, 17, gap_kind);
    queue_beats(0, 1, gap_kind);
    queue_beats(0, BEATS_IN / 2, gap_kind);
    queue_pair(gap_kind);
  endtask

  // Resets in the input of a pair while the one before decodes, and in the
  // output burst
  task automatic run_core_reset();
    int gap_kind;
    gap_kind = seed % 2;
    queue_pair(gap_kind);
    queue_pair(gap_kind);
    for (int r = 0; r < 3; r++) begin
      if (r == 1) wait_output_beat();
      else wait_mid_pair();
      core_reset_with_marked_beat(0, gap_kind);
      queue_pair(gap_kind);
    end
  endtask

  task automatic run_ring_reset();
    for (int p = 0; p < 5; p++) queue_pair(seed % 2);
    for (int r = 0; r < 4; r++) begin
      if (r == 2) wait_output_beat();
      else wait_mid_pair();
      ring_reset_alone();
    end
  endtask

  task automatic run_both_resets();
    int gap_kind;
    gap_kind = seed % 2;
    ring_dense = 1;
    queue_pair(gap_kind);
    queue_pair(gap_kind);
    for (int r = 0; r < 3; r++) begin
      if (r == 2) wait_output_beat();
      else wait_mid_pair();
      core_reset_with_marked_beat(1, gap_kind);
      queue_pair(gap_kind);
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source_random = source_random ^ (seed * 32'h9E37_79B9);
    ring_random   = ring_random ^ (seed * 32'h85EB_CA6B);
    test_random   = test_random ^ (seed * 32'hC2B2_AE35);
    $display("lockstep %s, seed %0d, ring_clk phase %0.2f ns", test_name, seed, ring_phase);

    start_up();
    case (test_name)
      "ready":       run_ready();
      "linerate":    run_linerate();
      "random":      run_random();
      "midpair":     run_midpair();
      "core_reset":  run_core_reset();
      "ring_reset":  run_ring_reset();
      "both_resets": run_both_resets();
      default: begin
        $display("LOCKSTEP FAIL: unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    drain();

    // A run that compared no decoded pair or no answer proves nothing
    if (pairs_out == 0 || answers == 0) begin
      $display("LOCKSTEP FAIL: %0d pairs decoded and %0d requests answered", pairs_out, answers);
      $fatal(1, "lockstep run without traffic");
    end
    if (early_accepts != core_resets + both_resets) begin
      $display("LOCKSTEP FAIL: %0d of %0d core resets were followed by an access in the first cycle",
               early_accepts, core_resets + both_resets);
      $fatal(1, "no access after a reset");
    end
    $display("lockstep %s seed %0d: %0d clk and %0d ring_clk cycles, %0d comparisons, %0d pairs in, %0d pairs decoded, %0d requests answered, %0d core, %0d ring and %0d joint resets, %0d marked beats in mid-pair",
             test_name, seed, cycle, ring_cycle, compares, pairs_in, pairs_out, answers, core_resets, ring_resets,
             both_resets, marked_in_pair);
    $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
