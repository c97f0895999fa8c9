// ============================================================================
// sundress_tpd_tb.sv
// Self-checking top-level testbench of the decoder
// ============================================================================

`timescale 1ns/1ps

module sundress_tpd_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  BEATS_IN          = 1024;
  localparam int  BEATS_OUT         = 512;
  localparam int  MAX_PAIRS         = 16;
  localparam int  LATENCY_LIMIT     = 6600;
  localparam int  PERIOD_LIMIT      = 6400;
  localparam int  PAIR_LATENCY      = 6291;
  localparam int  PAIR_PERIOD       = 6281;
  localparam int  LINE_SLACK        = 12;
  localparam int  RESET_EDGES       = 2;
  localparam int  FIRST_READY_EDGE  = 3;
  localparam int  FIRST_ANSWER_EDGE = 3;
  localparam int  FIRST_BEAT_LIMIT  = 8;
  localparam int  DROP_BURST        = 8296;
  localparam real RING_HALF_NS      = 25.0;
  localparam real RESET_NS          = 510.0;
  localparam real EDGE_GUARD_NS     = 0.02;
  localparam real REFRESH_NS        = 1000.0;
  localparam real SETTLE_NS         = 1200.0;
  localparam real CLEAR_LIMIT_NS    = 2000.0;
  localparam int  CLEAR_POLLS       = 48;
  localparam int  CLEAR_AGAIN_MIN   = 3;
  localparam real LAG_NS            = 1050.0;
  localparam int  MIXED             = 1 << 16;
  localparam int  SIZE_BITS         = 4096;

  localparam logic [3:0]  NODE           = 4'h6;
  localparam logic [7:0]  ADDR_IDENT     = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL   = 8'h01;
  localparam logic [7:0]  ADDR_PAIRS     = 8'h02;
  localparam logic [7:0]  ADDR_DROPS     = 8'h03;
  localparam logic [7:0]  ADDR_SCRATCH   = 8'h04;
  localparam logic [7:0]  ADDR_CORRECTED = 8'h10;
  localparam logic [7:0]  ADDR_FAILED    = 8'h11;
  localparam logic [7:0]  ADDR_HIGH      = 8'h12;

  localparam int CHECK_NONE   = 0;
  localparam int CHECK_RETURN = 1;
  localparam int CHECK_MODEL  = 2;
  localparam int CHECK_SET    = 3;
  localparam int CHECK_COUNT  = 4;

  // ==========================================================================
  // Revision
  // ==========================================================================

`ifdef SUNDRESS_FINAL
  localparam bit          FINAL       = 1'b1;
  localparam string       BEATS_FILE  = "pairs_out_drop.hex";
`else
  localparam bit          FINAL       = 1'b0;
  localparam string       BEATS_FILE  = "pairs_out.hex";
`endif

  // The metal revision is the final revision with FAILED_FRAMES held at
  // 0xFFFF, so it is built with both defines.
`ifdef SUNDRESS_METAL
  localparam bit          METAL       = 1'b1;
`else
  localparam bit          METAL       = 1'b0;
`endif

  // The counter revision (release 1.4) adds CORRECTED_BITS_HI at 0x12 to the
  // metal revision's map, so it is built with all three defines.
`ifdef SUNDRESS_COUNTER
  localparam bit          COUNTER     = 1'b1;
`else
  localparam bit          COUNTER     = 1'b0;
`endif
  localparam logic [15:0] IDENT_VALUE = COUNTER ? 16'h7D04 : METAL ? 16'h7D03 : FINAL ? 16'h7D02 : 16'h7D01;
  localparam string       REVISION    = COUNTER ? "counter" : METAL ? "metal" : FINAL ? "final" : "base";
  localparam string       COUNTS_FILE = "pairs_counts_drop.hex";

  localparam logic [7:0] UNMAPPED [8] = '{8'h05, 8'h06, 8'h0F, COUNTER ? 8'h13 : 8'h12, 8'h20, 8'h7F, 8'h80, 8'hFF};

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

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  string       test_name     = "workload";
  string       transfer_name = "refresh";
  int unsigned seed          = 1;
  real         clk_period_ns = 8.47;
  real         ring_phase_ns = 0.0;

  function automatic real plusarg_real(string name, real fallback);
    string text;
    if ($value$plusargs({name, "=%s"}, text)) return text.atoreal();
    return fallback;
  endfunction

  initial begin : core_clock
    clk_period_ns = plusarg_real("period_ns", 8.47);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at a phase set by the seed, so the two clocks meet
  // at a different offset in every seeded run.
  initial begin : ring_clock
    int unsigned ring_seed;
    ring_seed = 1;
    void'($value$plusargs("seed=%d", ring_seed));
    ring_phase_ns = 1.3 + real'((ring_seed * 37) % 97) * 0.5;
    #(ring_phase_ns);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A bench-owned xorshift keeps every run identical in every simulator.
  int unsigned source_random = 32'h1234_5678;
  int unsigned ring_random   = 32'h8765_4321;
  int unsigned test_random   = 32'h0F1E_2D3C;

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_below(ref int unsigned state, input int unsigned limit);
    int unsigned value;
    value = next_random(state);
    return value % limit;
  endfunction

  // ==========================================================================
  // Failure and watchdog
  // ==========================================================================

  longint cycle       = 0;
  longint ring_cycle  = 0;
  longint cycle_limit = 80000;

  task automatic fail(string message);
    $display("BENCH FAIL: %s (time %0t, cycle %0d, ring cycle %0d)", message, $time, cycle, ring_cycle);
    $fatal(1, "testbench check failed");
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Bit 32 stays set where the file gave no word, which counts the pairs.
  logic [32:0] case_in     [MAX_PAIRS * BEATS_IN];
  logic [32:0] case_out    [MAX_PAIRS * BEATS_OUT];
  logic [32:0] case_counts [MAX_PAIRS * 4];
  int          pair_total = 0;

  // Counts of the final revision, four words a pair: corrected bits of
  // frames 0 and 1, then their uncorrected flags
  function automatic logic [15:0] case_corrected(int case_pair, int frame);
    return case_counts[case_pair * 4 + frame][15:0];
  endfunction

  function automatic logic case_flag(int case_pair, int frame);
    return case_counts[case_pair * 4 + 2 + frame][0];
  endfunction

  string cases_folder = "tests/cases";
  int    check_first  = 0;
  int    check_total  = 0;

  // Pairs from check_first on are the final revision's frame-check pairs,
  // read from their own files.
  task automatic check_case(int p, string beats_file, string counts_file);
    logic [31:0] word;
    int          y;
    int          x;
    int          frame;
    bit          last;
    for (int j = 0; j < BEATS_OUT; j++) begin
      if (case_out[p * BEATS_OUT + j][32] !== 1'b0)
        fail($sformatf("%s lacks beat %0d of pair %0d", beats_file, j, p));
      word  = case_out[p * BEATS_OUT + j][31:0];
      y     = j / 32;
      x     = (j / 2) % 16;
      frame = j % 2;
      last  = (j >= BEATS_OUT - 2);
      if (word[31:26] !== 6'd0 || word[24:16] !== {4'(y), 4'(x), 1'(frame)})
        fail($sformatf("%s beat %0d of pair %0d has header %h", beats_file, j, p, word[31:16]));
      if (word[25] && !(FINAL && last))
        fail($sformatf("%s beat %0d of pair %0d has bit 25 set", beats_file, j, p));
    end
    if (!FINAL) return;
    for (int k = 0; k < 4; k++) begin
      if (case_counts[p * 4 + k][32] !== 1'b0)
        fail($sformatf("%s lacks word %0d of pair %0d", counts_file, k, p));
    end
    for (int f = 0; f < 2; f++) begin
      if (case_counts[p * 4 + f][31:0] > SIZE_BITS || case_counts[p * 4 + 2 + f][31:1] != 0)
        fail($sformatf("%s pair %0d frame %0d is out of range", counts_file, p, f));
      if (case_out[p * BEATS_OUT + BEATS_OUT - 2 + f][25] !== case_flag(p, f))
        fail($sformatf("%s and %s disagree on the flag of pair %0d frame %0d", beats_file, counts_file, p, f));
    end
  endtask

  task automatic load_cases();
    for (int i = 0; i < MAX_PAIRS * BEATS_IN; i++) case_in[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_PAIRS * BEATS_OUT; i++) case_out[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_PAIRS * 4; i++) case_counts[i] = {1'b1, 32'h0};
    void'($value$plusargs("cases=%s", cases_folder));
    $readmemh({cases_folder, "/pairs_in.hex"}, case_in);
    while (pair_total < MAX_PAIRS && case_in[pair_total * BEATS_IN + BEATS_IN - 1][32] == 1'b0)
      pair_total++;
    if (pair_total == 0) fail($sformatf("no pairs in %s/pairs_in.hex", cases_folder));
    $readmemh({cases_folder, "/", BEATS_FILE}, case_out);
    if (FINAL) begin
      $readmemh({cases_folder, "/", COUNTS_FILE}, case_counts);
      check_first = pair_total;
      $readmemh({cases_folder, "/check_in.hex"}, case_in, check_first * BEATS_IN);
      $readmemh({cases_folder, "/check_out_drop.hex"}, case_out, check_first * BEATS_OUT);
      $readmemh({cases_folder, "/check_counts_drop.hex"}, case_counts, check_first * 4);
      while (check_first + check_total < MAX_PAIRS &&
             case_in[(check_first + check_total) * BEATS_IN + BEATS_IN - 1][32] == 1'b0)
        check_total++;
      if (check_total == 0) fail($sformatf("no pairs in %s/check_in.hex", cases_folder));
    end
    for (int p = 0; p < pair_total; p++) check_case(p, BEATS_FILE, COUNTS_FILE);
    for (int p = check_first; p < check_first + check_total; p++)
      check_case(p, "check_out_drop.hex", "check_counts_drop.hex");
  endtask

  // A mixed pair takes frame 0 from one case and frame 1 from another. The
  // frames decode apart, so each keeps its case's beats and counts.
  function automatic int mixed_pair(int frame_0_case, int frame_1_case);
    return MIXED + frame_0_case * MAX_PAIRS + frame_1_case;
  endfunction

  function automatic int frame_case(int pair, int frame);
    if (pair < MIXED) return pair;
    return frame ? (pair - MIXED) % MAX_PAIRS : (pair - MIXED) / MAX_PAIRS;
  endfunction

  function automatic string case_name(int pair);
    if (pair < MIXED) return $sformatf("%0d", pair);
    return $sformatf("%0d/%0d", frame_case(pair, 0), frame_case(pair, 1));
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // Edges seen with each reset low or high since its last change. A reset
  // acts at the second edge after its input falls, and the domain leaves it
  // at the second edge after the input rises.
  int core_low_edges  = 0;
  int core_high_edges = 0;
  int ring_low_edges  = 0;
  int ring_high_edges = 0;
  bit core_checking   = 0;
  bit ring_checking   = 0;

  // Input framing model
  bit     rx_synced     = 0;
  int     rx_pair       = -1;
  int     rx_count      = 0;
  bit     rx_consistent = 1;
  int     expected_drops = 0;
  int     lost_beats    = 0;
  int     unmarked_drops = 0;
  longint late_max      = 0;
  longint marked_accept_cycle = 0;

  // Output model
  typedef struct {
    int     pair;
    longint accept_cycle;
  } pending_t;

  pending_t expected_pairs [$];
  bit       out_active      = 0;
  int       out_pair        = 0;
  int       out_index       = 0;
  longint   out_accept      = 0;
  int       pairs_done      = 0;
  int       pairs_counted   = 0;
  longint   latency_fixed   = -1;
  longint   latency_max     = 0;
  longint   latency_min     = 1 << 30;
  longint   last_beat_cycle [$];
  real      last_beat_time  = 0.0;

  // Last rising edges, and the edges at which each reset last took effect
  real clk_edge_ns    = 0.0;
  real ring_edge_ns   = 0.0;
  real core_assert_ns = -1.0;
  real ring_assert_ns = -1.0;

  always @(posedge clk) begin
    clk_edge_ns = $realtime;
    if (!rst_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
      rx_synced       = 0;
      rx_count        = 0;
      pairs_counted   = 0;
      expected_drops  = 0;
      if (core_low_edges == RESET_EDGES) core_assert_ns = $realtime;
    end else begin
      core_high_edges = core_high_edges + 1;
      core_low_edges  = 0;
    end
  end

  logic [15:0] scratch_model = 16'h0;
  bit          core_reset_at_ring_edge = 1;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_edge_ns = $realtime;
    core_reset_at_ring_edge = !rst_n;
    if (!ring_rst_n) begin
      ring_low_edges  = ring_low_edges + 1;
      ring_high_edges = 0;
      if (ring_low_edges == RESET_EDGES) ring_assert_ns = $realtime;
    end else begin
      ring_high_edges = ring_high_edges + 1;
      ring_low_edges  = 0;
      if (ring_high_edges == 1) scratch_model = 16'h0;
    end
  end

  // Core domain in reset as seen at the ports, from the second edge after
  // rst_n falls to the second edge after it rises
  function automatic bit core_held();
    return core_low_edges >= RESET_EDGES || (core_high_edges > 0 && core_high_edges <= RESET_EDGES);
  endfunction

  // A request sampled at an edge sees the domain as it was before that edge,
  // so the node answers from the third edge after release up to the second
  // edge after assertion.
  function automatic bit ring_answering();
    return ring_high_edges >= FIRST_ANSWER_EDGE || (ring_low_edges > 0 && ring_low_edges <= RESET_EDGES);
  endfunction

  // Reset inputs never move within a guard of a rising edge of their clock,
  // so every simulator sees the same edge count.
  function automatic real edge_distance(real period, real first_edge);
    real phase;
    phase = $realtime - first_edge;
    phase = phase - period * $floor(phase / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  real core_fall_ns  = 0.0;
  real core_rise_ns  = -1.0e9;
  real ring_rise_ns  = -1.0e9;

  task automatic set_core_reset(logic level);
    if (edge_distance(clk_period_ns, clk_period_ns / 2.0) < EDGE_GUARD_NS) #(2.0 * EDGE_GUARD_NS);
    rst_n = level;
    if (level) core_rise_ns = $realtime;
    else core_fall_ns = $realtime;
  endtask

  task automatic set_ring_reset(logic level);
    if (edge_distance(2.0 * RING_HALF_NS, ring_phase_ns + RING_HALF_NS) < EDGE_GUARD_NS) #(2.0 * EDGE_GUARD_NS);
    ring_rst_n = level;
    if (level) ring_rise_ns = $realtime;
  endtask

  // ==========================================================================
  // Clock grids
  // ==========================================================================

  localparam real RING_PERIOD_NS = 2.0 * RING_HALF_NS;
  localparam real GRID_EPS       = 1.0e-4;
  localparam real FALL_GUARD_NS  = 0.1;

  function automatic real clk_first_edge();
    return clk_period_ns / 2.0;
  endfunction

  function automatic real ring_first_edge();
    return ring_phase_ns + RING_HALF_NS;
  endfunction

  // Edges of a clock in (from_ns, to_ns]
  function automatic int edges_in(real first, real period, real from_ns, real to_ns);
    return int'($floor((to_ns - first) / period + GRID_EPS) - $floor((from_ns - first) / period + GRID_EPS));
  endfunction

  // The n-th edge of a clock after from_ns
  function automatic real edge_after(real first, real period, real from_ns, int n);
    return first + period * ($floor((from_ns - first) / period + GRID_EPS) + real'(n));
  endfunction

  function automatic bit near_edge(real first, real period, real at_ns);
    real phase;
    phase = (at_ns - first) / period;
    phase = phase - $floor(phase);
    return phase * period < FALL_GUARD_NS || (1.0 - phase) * period < FALL_GUARD_NS;
  endfunction

  // Cycle n of a transfer ends at the n-th edge of the clock after its start,
  // and an edge belongs to the cycle that it ends. An edge at the start itself
  // lies in cycle 0.
  function automatic int cycle_of(real first, real period, real start_ns, real at_ns);
    real phase;
    if (at_ns < start_ns + GRID_EPS) return 0;
    phase = (at_ns - first) / period;
    phase = phase - $floor(phase + GRID_EPS);
    return edges_in(first, period, start_ns, at_ns) + ((phase > GRID_EPS) ? 1 : 0);
  endfunction

  // ring_cycle of the first ring_clk edge at or after a time
  function automatic longint ring_index_from(real at_ns);
    return longint'($floor((at_ns - ring_first_edge()) / RING_PERIOD_NS - GRID_EPS)) + 2;
  endfunction

  // ==========================================================================
  // Input source
  // ==========================================================================

  typedef struct {
    logic [31:0] data;
    logic        first;
    int          pair;
    int          beat;
    int          gap;
    longint      not_before;
  } beat_t;

  beat_t  source_queue [$];
  beat_t  source_current;
  bit     source_busy    = 0;
  bit     source_filler  = 0;
  bit     source_abort   = 0;
  bit     ready_seen     = 0;
  longint source_last_accept = 0;
  real    source_accept_ns   = 0.0;

  // Least lag of DROP_COUNT. The count changes at or after the clk edge that
  // accepts the dropping beat, and the core captures it one clk edge later at
  // the soonest. The ring loads the capture no earlier than the third ring_clk
  // edge at or after it, and a response carries the copy from before its
  // edge, so requests sampled at the first three ring_clk edges at or after
  // the accepting edge must read the old count.
  localparam int LAG_EDGES = 3;

  bit          lag_arm        = 0;
  bit          lag_watch      = 0;
  logic [15:0] lag_new        = 16'h0;
  longint      lag_first_edge = 0;
  int          lag_reads      = 0;

  task automatic accept_beat(beat_t item);
    longint late;
    if (core_low_edges > 0) begin
      lost_beats++;
      return;
    end
    if (item.pair < 0) fail("filler beat accepted outside core reset");
    if (item.not_before > 0) begin
      late = cycle - (item.not_before + 1);
      if (late > late_max) late_max = late;
    end
    if (item.first) begin
      marked_accept_cycle = cycle;
      if (rx_count > 0) expected_drops++;
      rx_synced     = 1;
      rx_pair       = item.pair;
      rx_count      = 0;
      rx_consistent = 1;
    end else if (!rx_synced || rx_count == 0) begin
      unmarked_drops++;
      return;
    end
    if (item.pair != rx_pair || item.beat != rx_count) rx_consistent = 0;
    rx_count++;
    if (rx_count == BEATS_IN) begin
      if (!rx_consistent) fail("bench sent a pair out of order");
      expected_pairs.push_back('{pair: rx_pair, accept_cycle: cycle});
      rx_count = 0;
    end
  endtask

  initial begin : source_driver
    beat_t filler;
    forever begin
      @(negedge clk);

      // handshake of the last edge
      if (llr_in_valid && ready_seen) begin
        source_last_accept = cycle;
        source_accept_ns   = clk_edge_ns;
        if (lag_arm) begin
          lag_arm        = 0;
          lag_watch      = 1;
          lag_first_edge = ring_index_from(clk_edge_ns);
        end
        if (source_busy) accept_beat(source_current);
        else begin
          filler.pair = -1;
          accept_beat(filler);
        end
        source_busy = 0;
      end
      if (source_abort) begin
        source_busy  = 0;
        source_abort = 0;
      end

      // next beat
      if (!source_busy && !source_filler && source_queue.size() > 0) begin
        if (cycle >= source_queue[0].not_before &&
            cycle >= source_last_accept + source_queue[0].gap) begin
          source_current = source_queue.pop_front();
          source_busy    = 1;
        end
      end
      if (source_busy) begin
        llr_in_valid = 1'b1;
        llr_in_first = source_current.first;
        llr_in_data  = source_current.data;
      end else if (source_filler) begin
        llr_in_valid = 1'b1;
        llr_in_first = 1'b0;
        llr_in_data  = next_random(source_random);
      end else begin
        llr_in_valid = 1'b0;
        llr_in_first = 1'b0;
        llr_in_data  = next_random(source_random);
      end

      #0.5;
      ready_seen = llr_in_ready;
      if (core_checking && $isunknown(llr_in_ready)) fail("llr_in_ready is unknown");
      if (core_checking && core_held() && llr_in_ready !== 1'b0)
        fail($sformatf("llr_in_ready high %0d edges into or out of core reset",
                       core_low_edges > 0 ? core_low_edges : core_high_edges));
    end
  end

  function automatic beat_t make_beat(int pair, int beat, int gap, longint not_before);
    beat_t item;
    item.data       = case_in[frame_case(pair, beat / BEATS_OUT) * BEATS_IN + beat][31:0];
    item.first      = (beat == 0);
    item.pair       = pair;
    item.beat       = beat;
    item.gap        = gap;
    item.not_before = not_before;
    return item;
  endfunction

  // Gap kind 0 is back to back, 1 random
  task automatic queue_beats(int pair, int first_beat, int count, int gap_kind);
    int gap;
    for (int b = first_beat; b < first_beat + count; b++) begin
      gap = 0;
      if (gap_kind == 1) begin
        case (random_below(test_random, 10))
          0, 1:    gap = 1 + random_below(test_random, 3);
          2:       gap = 4 + random_below(test_random, 37);
          default: gap = 0;
        endcase
        if (random_below(test_random, 1500) == 0) gap = 300 + random_below(test_random, 1500);
      end
      source_queue.push_back(make_beat(pair, b, gap, 0));
    end
  endtask

  task automatic queue_pair(int pair, int gap_kind);
    queue_beats(pair, 0, BEATS_IN, gap_kind);
  endtask

  // One beat in 6.25 cycles on a fixed schedule from start
  task automatic queue_paced(int pair, longint start, int slot);
    for (int b = 0; b < BEATS_IN; b++)
      source_queue.push_back(make_beat(pair, b, 0, start + ((slot + b) * 25) / 4));
  endtask

  task automatic source_stop();
    source_queue.delete();
    source_abort = 1;
    @(negedge clk);
  endtask

  // ==========================================================================
  // Counter model
  // ==========================================================================

  // CORRECTED_BITS and FAILED_FRAMES of the final revision. Each span holds
  // the range that a counter can cover from its time to the next span's, so
  // an output pair in progress gives the range from the count before it to
  // the count after it.
  typedef struct {
    real         start_ns;
    logic [15:0] corrected_low;
    logic [15:0] corrected_high;
    logic [15:0] failed_low;
    logic [15:0] failed_high;
  } span_t;

  logic [15:0] model_corrected = 16'h0;
  logic [15:0] model_failed    = 16'h0;
  span_t       counter_spans [$];

  function automatic void add_span(logic [15:0] corrected_high, logic [15:0] failed_high);
    counter_spans.push_back('{$realtime, model_corrected, corrected_high, model_failed, failed_high});
    while (counter_spans.size() > 2 && counter_spans[1].start_ns < $realtime - 4.0 * LAG_NS - RESET_NS)
      void'(counter_spans.pop_front());
  endfunction

  function automatic logic [15:0] pair_corrected(int pair);
    return case_corrected(frame_case(pair, 0), 0) + case_corrected(frame_case(pair, 1), 1);
  endfunction

  function automatic int pair_failed(int pair);
    return int'(case_flag(frame_case(pair, 0), 0)) + int'(case_flag(frame_case(pair, 1), 1));
  endfunction

  // FAILED_FRAMES wraps in the final revision and holds at 0xFFFF in the
  // metal revision
  function automatic logic [15:0] failed_plus(logic [15:0] count, int frames);
    int total;
    total = int'(count) + frames;
    if (METAL && total > 32'hFFFF) return 16'hFFFF;
    return 16'(total);
  endfunction

  function automatic void counters_cleared();
    logic [15:0] corrected;
    logic [15:0] failed;
    corrected       = model_corrected;
    failed          = model_failed;
    model_corrected = 16'h0;
    model_failed    = 16'h0;
    add_span(corrected, failed);
  endfunction

  // A copy may show any value that its counter held within the lag. A core
  // reset keeps the last copy until the first refresh after release, so the
  // window then reaches back from the reset. After a ring reset the copies
  // read 0 until the first refresh.
  function automatic bit counter_seen(bit failed, logic [15:0] value, real read_ns);
    real         window_ns;
    real         end_ns;
    logic [15:0] low;
    logic [15:0] high;
    window_ns = read_ns - LAG_NS;
    if ((core_fall_ns > core_rise_ns || core_rise_ns > window_ns) && core_fall_ns - LAG_NS < window_ns)
      window_ns = core_fall_ns - LAG_NS;
    if (value === 16'h0 && ring_rise_ns > read_ns - LAG_NS) return 1;
    for (int i = 0; i < counter_spans.size(); i++) begin
      end_ns = (i + 1 < counter_spans.size()) ? counter_spans[i + 1].start_ns : read_ns;
      if (end_ns >= window_ns && counter_spans[i].start_ns <= read_ns) begin
        low  = failed ? counter_spans[i].failed_low : counter_spans[i].corrected_low;
        high = failed ? counter_spans[i].failed_high : counter_spans[i].corrected_high;
        if (16'(value - low) <= 16'(high - low)) return 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Output checker
  // ==========================================================================

  task automatic end_of_pair();
    longint latency;
    latency = cycle - out_accept;
    $display("pair %0d (case %s) out at cycle %0d, latency %0d", pairs_done, case_name(out_pair), cycle, latency);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("pair latency %0d over %0d cycles", latency, LATENCY_LIMIT));
    if (latency != PAIR_LATENCY)
      fail($sformatf("pair latency %0d cycles, not the fixed %0d", latency, PAIR_LATENCY));
    if (latency_fixed < 0) latency_fixed = latency;
    else if (latency != latency_fixed)
      fail($sformatf("pair latency %0d differs from %0d", latency, latency_fixed));
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
    last_beat_cycle.push_back(cycle);
    last_beat_time = $realtime;
    add_span(model_corrected, model_failed);
    pairs_done++;
    pairs_counted++;
    out_active = 0;
  endtask

  logic [31:0] out_hold = 32'h0;

  initial begin : output_checker
    logic [31:0] expected;
    pending_t    head;
    int          frame;
    forever begin
      @(negedge clk);
      if (core_low_edges >= RESET_EDGES) core_checking = 1;
      if (core_checking) begin
        if ($isunknown(hd_out_valid)) fail("hd_out_valid is unknown");

        // reset values
        if (core_held()) begin
          if (hd_out_valid !== 1'b0) fail("hd_out_valid high in core reset");
          if (hd_out_data !== 32'h0) fail($sformatf("hd_out_data %h in core reset", hd_out_data));
          out_hold = 32'h0;
          if (core_low_edges == RESET_EDGES) begin
            expected_pairs.delete();
            out_active      = 0;
            model_corrected = 16'h0;
            model_failed    = 16'h0;
            add_span(16'h0, 16'h0);
          end

        // output beats
        end else if (hd_out_valid) begin
          if (!out_active) begin
            if (expected_pairs.size() == 0) fail("output beat with no complete pair accepted");
            head       = expected_pairs.pop_front();
            out_pair   = head.pair;
            out_accept = head.accept_cycle;
            out_index  = 0;
            out_active = 1;
            add_span(model_corrected + pair_corrected(out_pair), failed_plus(model_failed, pair_failed(out_pair)));
          end
          frame    = out_index % 2;
          expected = case_out[frame_case(out_pair, frame) * BEATS_OUT + out_index][31:0];
          if (hd_out_data[25] !== expected[25])
            fail($sformatf("pair %0d (case %s) beat %0d: bit 25 is %b, expected %b",
                           pairs_done, case_name(out_pair), out_index, hd_out_data[25], expected[25]));
          if (hd_out_data !== expected)
            fail($sformatf("pair %0d (case %s) beat %0d: got %h, expected %h",
                           pairs_done, case_name(out_pair), out_index, hd_out_data, expected));
          if (out_index >= BEATS_OUT - 2) begin
            model_corrected += case_corrected(frame_case(out_pair, frame), frame);
            model_failed     = failed_plus(model_failed, int'(case_flag(frame_case(out_pair, frame), frame)));
          end
          out_hold = hd_out_data;
          out_index++;
          if (out_index == BEATS_OUT) end_of_pair();
        end else begin
          if (out_active)
            fail($sformatf("hd_out_valid low at beat %0d of pair %0d (case %s)",
                           out_index, pairs_done, case_name(out_pair)));
          if (hd_out_data !== out_hold)
            fail($sformatf("hd_out_data %h with hd_out_valid low, last beat %h", hd_out_data, out_hold));
        end

        if (!out_active && expected_pairs.size() > 0 && core_low_edges == 0 &&
            cycle - expected_pairs[0].accept_cycle > LATENCY_LIMIT)
          fail($sformatf("case %s: no output %0d cycles after its last beat",
                         case_name(expected_pairs[0].pair), LATENCY_LIMIT));
      end
    end
  end

  // ==========================================================================
  // Ring driver and checker
  // ==========================================================================

  typedef struct {
    logic        valid;
    logic [31:0] data;
    int          id;
    int          check;
    logic [15:0] allowed_0;
    logic [15:0] allowed_1;
    logic [15:0] allowed_2;
  } packet_t;

  packet_t     ring_queue [$];
  packet_t     ring_sent;
  bit          ring_sent_ok    = 0;
  int          ring_next_id    = 0;
  int          ring_done_count = 0;
  logic [15:0] ring_value      [int];
  bit          ring_answered   [int];
  bit          ring_background = 0;
  bit          ring_dense      = 0;
  int          ring_answered_count   = 0;
  int          ring_unanswered_count = 0;
  int          ring_forwarded_count  = 0;
  int          ring_first_answer     = -1;

  function automatic logic [31:0] request_word(bit write, logic [7:0] address, logic [15:0] data);
    return {NODE, 1'b0, write, 2'b00, address, data};
  endfunction

  function automatic logic [15:0] model_value(logic [31:0] request);
    logic [7:0] address;
    address = request[23:16];
    case (address)
      ADDR_IDENT:   return IDENT_VALUE;
      ADDR_SCRATCH: return request[26] ? request[15:0] : scratch_model;
      default:      return 16'h0;
    endcase
  endfunction

  task automatic check_stage(packet_t sent);
    string edge_text;
    bit answered;
    bit forwarded;
    logic [15:0] value;
    if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
    if (!sent.valid) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high after an idle slot");
      if (ring_out_data !== sent.data)
        fail($sformatf("idle slot data %h came out as %h", sent.data, ring_out_data));
      return;
    end
    if (ring_out_valid !== 1'b1) fail($sformatf("packet %h lost", sent.data));
    if (sent.data[31:28] != NODE || sent.data[27]) begin
      if (ring_out_data !== sent.data)
        fail($sformatf("packet %h came out as %h", sent.data, ring_out_data));
      ring_forwarded_count++;
      return;
    end

    // request for this node
    forwarded = (ring_out_data === sent.data);
    answered  = (ring_out_data[31:16] === (sent.data[31:16] | 16'h0800));
    if (!answered && !forwarded)
      fail($sformatf("request %h answered as %h", sent.data, ring_out_data));
    if (ring_answering() != answered) begin
      if (ring_low_edges > 0) edge_text = $sformatf("%0d ring edges after ring reset assertion", ring_low_edges);
      else edge_text = $sformatf("%0d ring edges after ring reset release", ring_high_edges);
      if (answered) fail($sformatf("request %h sampled %s answered", sent.data, edge_text));
      else fail($sformatf("request %h sampled %s not answered", sent.data, edge_text));
    end
    if (answered && ring_low_edges == 0 && (ring_first_answer < 0 || ring_high_edges < ring_first_answer))
      ring_first_answer = ring_high_edges;
    if (!answered) begin
      ring_unanswered_count++;
      value = 16'hx;
    end else begin
      ring_answered_count++;
      value = ring_out_data[15:0];
      if (lag_watch && sent.data[23:16] == ADDR_DROPS && ring_cycle >= lag_first_edge &&
          ring_cycle < lag_first_edge + LAG_EDGES) begin
        lag_reads++;
        if (value === lag_new)
          fail($sformatf("request %h sampled at ring_clk edge %0d from the dropping beat's clk edge read the new count %h",
                         sent.data, ring_cycle - lag_first_edge + 1, value));
      end
      if (sent.check == CHECK_MODEL) begin
        if (value !== model_value(sent.data))
          fail($sformatf("request %h answered %h, expected %h", sent.data, value, model_value(sent.data)));
        if (sent.data[23:16] == ADDR_SCRATCH && sent.data[26]) scratch_model = sent.data[15:0];
      end else if (sent.check == CHECK_SET) begin
        if (value !== sent.allowed_0 && value !== sent.allowed_1 && value !== sent.allowed_2)
          fail($sformatf("request %h answered %h, expected %h, %h or %h", sent.data, value,
                         sent.allowed_0, sent.allowed_1, sent.allowed_2));
        check_poll_order(sent, value);
      end else if (sent.check == CHECK_COUNT) begin
        if (!counter_seen(sent.data[23:16] == ADDR_FAILED, value, $realtime - RING_HALF_NS))
          fail($sformatf("request %h answered %h, a value that the counter did not hold within the lag (model %h)",
                         sent.data, value, sent.data[23:16] == ADDR_FAILED ? model_failed : model_corrected));
      end
    end
    if (sent.id >= 0) begin
      ring_value[sent.id]    = value;
      ring_answered[sent.id] = answered;
    end
  endtask

  // Polling of both counters while a reset crosses a transfer. The allowed
  // values are the old count, the new count and 0.
  localparam int POLL_ANY  = 0;
  localparam int POLL_CORE = 1;
  localparam int POLL_RING = 2;
  localparam int POLL_BOTH = 3;

  bit          ring_poll   = 0;
  bit          poll_toggle = 0;
  int          poll_mode   = POLL_ANY;
  logic [15:0] poll_drop [3];
  logic [15:0] poll_pair [3];
  int          poll_rank [2];
  bit          poll_zero_over [2];
  bit          poll_reset_seen [2];
  logic [15:0] poll_reset_value [2];
  bit          poll_ring_reset_seen = 0;
  real         poll_drops_from = -1.0;
  real         poll_drops_to   = -1.0;
  real         clear_sample_ns = -1.0;

  task automatic poll_start(int mode);
    poll_mode            = mode;
    poll_rank            = '{0, 0};
    poll_zero_over       = '{0, 0};
    poll_reset_seen      = '{0, 0};
    poll_ring_reset_seen = 0;
    ring_poll            = 1;
  endtask

  // Copies only move forward: old, new, then 0 after a core reset, and after
  // its release only 0 can replace the last copy of the reset. A ring reset
  // shows 0 until the first refresh after it. With both resets the copies
  // move from old to new to 0 and stay there.
  task automatic check_poll_order(packet_t sent, logic [15:0] value);
    int counter;
    int rank;
    counter = (sent.data[23:16] == ADDR_DROPS) ? 1 : 0;
    if (poll_mode == POLL_CORE || poll_mode == POLL_BOTH) begin
      if (poll_mode == POLL_CORE && core_reset_at_ring_edge) begin
        if (value !== sent.allowed_0 && value !== sent.allowed_1)
          fail($sformatf("request %h answered %h in core reset, expected the last copy %h or %h",
                         sent.data, value, sent.allowed_0, sent.allowed_1));
        poll_reset_seen[counter]  = 1;
        poll_reset_value[counter] = value;
      end else if (poll_mode == POLL_CORE && poll_reset_seen[counter] && value !== poll_reset_value[counter] &&
                   value !== sent.allowed_2)
        fail($sformatf("request %h answered %h after core reset, expected %h as in the reset or %h",
                       sent.data, value, poll_reset_value[counter], sent.allowed_2));
      rank = -1;
      if (value === sent.allowed_2 && poll_rank[counter] <= 2) rank = 2;
      if (value === sent.allowed_1 && poll_rank[counter] <= 1) rank = 1;
      if (value === sent.allowed_0 && poll_rank[counter] <= 0) rank = 0;
      if (rank < 0) fail($sformatf("request %h answered %h after a later value", sent.data, value));
      poll_rank[counter] = rank;
    end else if (poll_mode == POLL_RING) begin
      if (value === 16'h0 && sent.allowed_0 !== 16'h0) begin
        if (!poll_ring_reset_seen || poll_zero_over[counter])
          fail($sformatf("request %h answered 0 outside the first refresh after a ring reset", sent.data));
      end else begin
        if (poll_ring_reset_seen) poll_zero_over[counter] = 1;
        rank = -1;
        if (value === sent.allowed_1 && poll_rank[counter] <= 1) rank = 1;
        if (value === sent.allowed_0 && poll_rank[counter] <= 0) rank = 0;
        if (rank < 0) fail($sformatf("request %h answered %h after a later value", sent.data, value));
        poll_rank[counter] = rank;
      end
    end
  endtask

  function automatic packet_t background_packet();
    packet_t packet;
    logic [31:0] word;
    int choice;
    packet.valid = 1'b0;
    packet.id    = -1;
    packet.check = CHECK_NONE;
    word = next_random(ring_random);
    packet.data = word;
    if (ring_poll) begin
      poll_toggle      = !poll_toggle;
      if ($realtime >= poll_drops_from && $realtime <= poll_drops_to) poll_toggle = 1;
      packet.valid     = 1'b1;
      packet.check     = CHECK_SET;
      packet.data      = request_word(0, poll_toggle ? ADDR_DROPS : ADDR_PAIRS, word[15:0]);
      packet.allowed_0 = poll_toggle ? poll_drop[0] : poll_pair[0];
      packet.allowed_1 = poll_toggle ? poll_drop[1] : poll_pair[1];
      packet.allowed_2 = poll_toggle ? poll_drop[2] : poll_pair[2];
      return packet;
    end
    choice = random_below(ring_random, 16);
    if (ring_dense && choice < 8) begin
      packet.valid = 1'b1;
      packet.check = CHECK_MODEL;
      case (random_below(ring_random, 8))
        0:       packet.data = request_word(0, ADDR_IDENT, word[15:0]);
        1:       packet.data = request_word(1, ADDR_IDENT, word[15:0]);
        2:       packet.data = request_word(1, ADDR_SCRATCH, word[15:0]);
        3:       packet.data = request_word(0, ADDR_SCRATCH, word[15:0]);
        4:       packet.data = request_word(random_below(ring_random, 2), ADDR_CONTROL, word[15:0] & 16'hFFFE);
        5:       packet.data = request_word(word[16], word[17] ? ADDR_CORRECTED : ADDR_FAILED, word[15:0]);
        default: packet.data = request_word(word[16], 8'h05 + 8'(random_below(ring_random, 250)), word[15:0]);
      endcase
      packet.data[25:24] = word[19:18];
      if (FINAL && (packet.data[23:16] == ADDR_CORRECTED || packet.data[23:16] == ADDR_FAILED))
        packet.check = CHECK_COUNT;
      return packet;
    end
    if (ring_background || ring_dense) begin
      if (choice < 11) begin
        packet.valid = 1'b1;
        if (word[31:28] == NODE) packet.data[31:28] = word[31:28] ^ 4'(1 + random_below(ring_random, 15));
      end else if (choice < 13) begin
        packet.valid        = 1'b1;
        packet.data[31:27]  = {NODE, 1'b1};
      end
    end
    return packet;
  endfunction

  initial begin : ring_driver
    packet_t next;
    forever begin
      @(negedge ring_clk);
      if (ring_low_edges >= RESET_EDGES) ring_checking = 1;
      if (ring_low_edges > RESET_EDGES) poll_ring_reset_seen = 1;
      if (ring_sent_ok && ring_checking) check_stage(ring_sent);
      if (ring_sent_ok && ring_sent.id >= 0) ring_done_count = ring_sent.id + 1;
      if (ring_sent_ok && ring_sent.id >= 0 && ring_sent.data[26] && ring_sent.data[23:16] == ADDR_CONTROL &&
          ring_sent.data[0])
        clear_sample_ns = ring_edge_ns;
      if (lag_watch && ring_cycle >= lag_first_edge + LAG_EDGES - 1) lag_watch = 0;

      if (ring_queue.size() > 0) next = ring_queue.pop_front();
      else next = background_packet();
      ring_in_valid = next.valid;
      ring_in_data  = next.data;
      ring_sent     = next;
      ring_sent_ok  = 1;
    end
  end

  function automatic int ring_post(bit write, logic [7:0] address, logic [15:0] data, logic [1:0] zero = 2'b00,
                                   int check = CHECK_RETURN);
    packet_t packet;
    packet.valid     = 1'b1;
    packet.data      = request_word(write, address, data);
    packet.data[25:24] = zero;
    packet.id        = ring_next_id;
    packet.check     = check;
    packet.allowed_0 = 16'h0;
    packet.allowed_1 = 16'h0;
    packet.allowed_2 = 16'h0;
    ring_next_id++;
    ring_queue.push_back(packet);
    return packet.id;
  endfunction

  task automatic ring_wait(int id, output logic [15:0] value, output bit answered);
    while (ring_done_count <= id) @(negedge ring_clk);
    value    = ring_value[id];
    answered = ring_answered[id];
    ring_value.delete(id);
    ring_answered.delete(id);
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] value,
                             input logic [1:0] zero = 2'b00);
    int id;
    bit answered;
    id = ring_post(write, address, data, zero);
    ring_wait(id, value, answered);
    if (!answered) fail($sformatf("request to %h not answered", address));
  endtask

  task automatic ring_expect(bit write, logic [7:0] address, logic [15:0] data, logic [15:0] expected,
                             logic [1:0] zero = 2'b00);
    logic [15:0] value;
    ring_access(write, address, data, value, zero);
    if (value !== expected)
      fail($sformatf("%s %h: got %h, expected %h", write ? "write" : "read", address, value, expected));
  endtask

  // The final revision's counters are read against the model
  task automatic expect_counter(logic [7:0] address);
    int          id;
    logic [15:0] value;
    bit          answered;
    id = ring_post(0, address, 16'h0, 2'b00, CHECK_COUNT);
    ring_wait(id, value, answered);
    if (!answered) fail($sformatf("request to %h not answered", address));
  endtask

  task automatic expect_counts(int pairs, int drops);
    ring_expect(0, ADDR_PAIRS, 16'h0, 16'(pairs));
    ring_expect(0, ADDR_DROPS, 16'h0, 16'(drops));
    if (FINAL) begin
      expect_counter(ADDR_CORRECTED);
      expect_counter(ADDR_FAILED);
    end
  endtask

  // CLEAR must read 1 right after the write and drop by itself within the limit.
  task automatic clear_counters(bit check_pending);
    logic [15:0] value;
    int          write_id;
    int          read_id;
    int          zero_id;
    bit          answered;
    real         start;
    start    = $realtime;
    write_id = ring_post(1, ADDR_CONTROL, 16'hFFFF);
    counters_cleared();
    zero_id  = check_pending ? ring_post(1, ADDR_CONTROL, 16'h0) : -1;
    read_id  = check_pending ? ring_post(0, ADDR_CONTROL, 16'h0) : -1;
    ring_wait(write_id, value, answered);
    if (!answered || value !== 16'h1) fail($sformatf("CLEAR write answered %h", value));
    if (check_pending) begin
      ring_wait(zero_id, value, answered);
      if (!answered || value !== 16'h1) fail($sformatf("writing 0 to a pending CLEAR answered %h", value));
      ring_wait(read_id, value, answered);
      if (!answered || value !== 16'h1) fail($sformatf("pending CLEAR read as %h", value));
    end
    wait_clear_done(start);
    add_span(16'h0, 16'h0);
  endtask

  // Ring cycles for which CONTROL reads 1 after back-to-back CLEAR writes,
  // polled in every slot
  task automatic clear_busy(int writes, output int busy);
    int          write_id [2];
    int          read_id  [CLEAR_POLLS];
    logic [15:0] value;
    bit          answered;
    for (int w = 0; w < writes; w++) write_id[w] = ring_post(1, ADDR_CONTROL, 16'h1);
    counters_cleared();
    for (int r = 0; r < CLEAR_POLLS; r++) read_id[r] = ring_post(0, ADDR_CONTROL, 16'h0);
    for (int w = 0; w < writes; w++) begin
      ring_wait(write_id[w], value, answered);
      if (!answered || value !== 16'h1) fail($sformatf("CLEAR write %0d answered %h", w, value));
    end
    busy = CLEAR_POLLS;
    for (int r = 0; r < CLEAR_POLLS; r++) begin
      ring_wait(read_id[r], value, answered);
      if (!answered) fail("CONTROL read not answered");
      if (value === 16'h0 && busy == CLEAR_POLLS) busy = r;
      if (value !== (r < busy ? 16'h1 : 16'h0)) fail($sformatf("CONTROL read %h after %0d reads of 1", value, busy));
    end
    if (busy == CLEAR_POLLS) fail("CLEAR did not return to 0");
    add_span(16'h0, 16'h0);
  endtask

  task automatic wait_clear_done(real start);
    logic [15:0] value;
    value = 16'h1;
    while (value !== 16'h0) begin
      if ($realtime - start > CLEAR_LIMIT_NS) fail("CLEAR did not return to 0");
      ring_access(0, ADDR_CONTROL, 16'h0, value);
      if (value !== 16'h0 && value !== 16'h1) fail($sformatf("CONTROL read %h", value));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse();
    set_core_reset(1'b0);
    #(RESET_NS);
    set_core_reset(1'b1);
  endtask

  task automatic ring_reset_pulse(real length_ns);
    set_ring_reset(1'b0);
    #(length_ns);
    set_ring_reset(1'b1);
  endtask

  // The ring clock starts at its phase, so the ring reset is held for the
  // minimum after that.
  task automatic start_up();
    #(RESET_NS + ring_phase_ns + 3.1);
    set_ring_reset(1'b1);
    #(0.37 * clk_period_ns + real'(random_below(test_random, 40)));
    set_core_reset(1'b1);
    repeat (2 * FIRST_READY_EDGE) @(negedge clk);
    repeat (2 * FIRST_ANSWER_EDGE) @(negedge ring_clk);
    if (!core_checking) fail("core reset never took effect");
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  function automatic bit source_idle();
    return source_queue.size() == 0 && !source_busy;
  endfunction

  task automatic wait_decoded();
    while (!(source_idle() && expected_pairs.size() == 0 && !out_active))
      @(negedge clk);
  endtask

  task automatic wait_accepted();
    while (!source_idle()) @(negedge clk);
  endtask

  task automatic wait_pairs(int count);
    while (pairs_done < count) @(negedge clk);
  endtask

  task automatic wait_ns(real length);
    #(length);
  endtask

  // The reset started after a negative edge. The marked beat is queued just
  // before the last negative edge of the reset, so it is offered from before
  // release, and must be taken at the fourth edge after it.
  task automatic release_with_marked_beat(real start, int pair);
    longint release_cycle;
    real    last_negedge;
    last_negedge = $realtime;
    while (last_negedge + clk_period_ns < start + RESET_NS) last_negedge += clk_period_ns;
    #(last_negedge - $realtime - 0.2);
    source_filler = 0;
    queue_pair(pair, 0);
    @(negedge clk);
    #(start + RESET_NS - $realtime);
    set_core_reset(1'b1);
    release_cycle = cycle;
    while (!(rx_synced && rx_count > 0)) begin
      @(negedge clk);
      if (cycle - release_cycle > FIRST_BEAT_LIMIT)
        fail($sformatf("marked beat not accepted %0d cycles after core reset", FIRST_BEAT_LIMIT));
    end
    $display("marked beat accepted at clk edge %0d after core reset release", marked_accept_cycle - release_cycle);
    if (marked_accept_cycle - release_cycle != FIRST_READY_EDGE + 1)
      fail($sformatf("marked beat offered from release accepted at edge %0d, not %0d",
                     marked_accept_cycle - release_cycle, FIRST_READY_EDGE + 1));
  endtask

  // ==========================================================================
  // Reset sweeps
  // ==========================================================================

  // A transfer is followed for 1 us from its starting edge, the lag bound of
  // the copies, which holds its own round trip and the wait for the one before
  // it. The random wait of up to 500 ns before each step spans more than a
  // round trip, so the transfer meets the running refresh at a random phase.
  localparam int  RESET_CORE   = 0;
  localparam int  RESET_RING   = 1;
  localparam int  RESET_BOTH   = 2;
  localparam real TRANSFER_NS  = REFRESH_NS;
  localparam int  MAX_CYCLES   = 160;
  localparam int  PHASE_NS     = 500;
  localparam int  PLAN_STARTS  = 1000;

  typedef struct {
    real start_ns;
    real fall_ns;
  } plan_t;

  int transfer_clk_cycles  = 0;
  int transfer_ring_cycles = 0;
  bit possible_clk [MAX_CYCLES + 1];
  bit reached_clk  [MAX_CYCLES + 1];
  bit reached_ring [MAX_CYCLES + 1];
  int sweep_pairs  = 0;
  int sweep_drops  = 0;
  int sweep_steps  = 0;
  bit sweep_short  = 0;

  function automatic string reset_kind(int kind);
    case (kind)
      RESET_CORE: return "core";
      RESET_RING: return "ring";
      default:    return "both";
    endcase
  endfunction

  function automatic string transfer_label(bit from_clk);
    return from_clk ? "refresh" : "clear";
  endfunction

  function automatic string clock_label(bit of_clk);
    return of_clk ? "clk" : "ring_clk";
  endfunction

  // First start from earliest_ns on, and a fall time, at which the reset acts
  // in the target cycle, clear of the other clock's edges. When both resets
  // fall together, the one of the target's clock is aimed.
  function automatic bit plan_step(bit from_clk, int kind, bit target_clk, int target, real earliest_ns,
                                   output plan_t plan);
    real period;
    real start;
    real cycle_end;
    real low;
    real aim_edge;
    real lo;
    real hi;
    real fall;
    bit  aim_ring;
    aim_ring = (kind == RESET_RING) || (kind == RESET_BOTH && !target_clk);
    period   = aim_ring ? RING_PERIOD_NS : clk_period_ns;
    for (int c = 1; c <= PLAN_STARTS; c++) begin
      if (from_clk) begin
        start = edge_after(clk_first_edge(), clk_period_ns, earliest_ns, c);
        if (near_edge(ring_first_edge(), RING_PERIOD_NS, start)) continue;
      end else begin
        start = edge_after(ring_first_edge(), RING_PERIOD_NS, earliest_ns, c);
        if (near_edge(clk_first_edge(), clk_period_ns, start)) continue;
      end

      // target cycle and the aimed reset's edge in it
      if (target_clk) begin
        cycle_end = edge_after(clk_first_edge(), clk_period_ns, start, target);
        low       = (target == 1) ? start : cycle_end - clk_period_ns;
      end else begin
        cycle_end = edge_after(ring_first_edge(), RING_PERIOD_NS, start, target);
        low       = (target == 1) ? start : cycle_end - RING_PERIOD_NS;
      end
      if (aim_ring) aim_edge = target_clk ? edge_after(ring_first_edge(), RING_PERIOD_NS, low, 1) : cycle_end;
      else          aim_edge = target_clk ? cycle_end : edge_after(clk_first_edge(), clk_period_ns, low, 1);
      if (aim_edge > cycle_end + 0.001) continue;
      if (aim_ring ? near_edge(clk_first_edge(), clk_period_ns, aim_edge)
                   : near_edge(ring_first_edge(), RING_PERIOD_NS, aim_edge))
        continue;

      // The input falls between the two edges before the aimed one. A core
      // reset must leave the accepting edge of the dropping beat to the logic,
      // and a ring reset the edge that samples the CLEAR write.
      lo = aim_edge - 2.0 * period + FALL_GUARD_NS;
      hi = aim_edge - period - FALL_GUARD_NS;
      if (from_clk && kind != RESET_RING && lo < start - clk_period_ns + FALL_GUARD_NS)
        lo = start - clk_period_ns + FALL_GUARD_NS;
      if (!from_clk && kind != RESET_CORE && lo < start - RING_PERIOD_NS + FALL_GUARD_NS)
        lo = start - RING_PERIOD_NS + FALL_GUARD_NS;
      if (lo < $realtime + 1.0) lo = $realtime + 1.0;
      if (lo >= hi) continue;
      fall = (lo + hi) / 2.0;

      // both inputs fall at once, clear of either clock's edges
      if (kind == RESET_BOTH) begin
        if (aim_ring ? near_edge(clk_first_edge(), clk_period_ns, fall)
                     : near_edge(ring_first_edge(), RING_PERIOD_NS, fall))
          fall = (fall + 0.3 < hi) ? fall + 0.3 : fall - 0.3;
        if (fall < lo || near_edge(clk_first_edge(), clk_period_ns, fall) ||
            near_edge(ring_first_edge(), RING_PERIOD_NS, fall))
          continue;
      end
      plan.start_ns = start;
      plan.fall_ns  = fall;
      return 1;
    end
    return 0;
  endfunction

  task automatic reset_pulses(int kind);
    if (kind != RESET_RING) set_core_reset(1'b0);
    if (kind != RESET_CORE) set_ring_reset(1'b0);
    #(RESET_NS);
    if (kind != RESET_RING) set_core_reset(1'b1);
    if (kind != RESET_CORE) set_ring_reset(1'b1);
  endtask

  // A ring reset alone acts at a ring_clk edge, a whole number of ring periods
  // after a CLEAR's start, so only some clk cycles of a CLEAR can hold it. They
  // are found from the phases that the two clocks take in this run.
  function automatic void find_possible(bit from_clk, int kind);
    real start;
    real at_ns;
    int  n;
    for (int i = 0; i <= MAX_CYCLES; i++) possible_clk[i] = (from_clk || kind != RESET_RING);
    if (from_clk || kind != RESET_RING) return;
    for (int c = 1; c <= PLAN_STARTS; c++) begin
      start = edge_after(ring_first_edge(), RING_PERIOD_NS, $realtime, c);
      if (near_edge(clk_first_edge(), clk_period_ns, start)) continue;
      for (int k = 1; k <= transfer_ring_cycles; k++) begin
        at_ns = start + real'(k) * RING_PERIOD_NS;
        if (near_edge(clk_first_edge(), clk_period_ns, at_ns)) continue;
        n = cycle_of(clk_first_edge(), clk_period_ns, start, at_ns);
        if (n <= transfer_clk_cycles) possible_clk[n] = 1;
      end
    end
  endfunction

  // A step counts only the cycles of either clock that hold an edge at which
  // one of its resets took effect, taken from the edges that the bench saw
  // with the reset input low.
  task automatic mark_reached(bit from_clk, int kind, bit target_clk, int target, real start_ns);
    real   effect_ns [2];
    int    clk_index;
    int    ring_index;
    string text;
    effect_ns[0] = (kind != RESET_RING) ? core_assert_ns : -1.0;
    effect_ns[1] = (kind != RESET_CORE) ? ring_assert_ns : -1.0;
    text = "";
    for (int k = 0; k < 2; k++) begin
      if (effect_ns[k] < 0.0) continue;
      clk_index  = cycle_of(clk_first_edge(), clk_period_ns, start_ns, effect_ns[k]);
      ring_index = cycle_of(ring_first_edge(), RING_PERIOD_NS, start_ns, effect_ns[k]);
      if (clk_index >= 1 && clk_index <= transfer_clk_cycles) begin
        if (!possible_clk[clk_index])
          fail($sformatf("%s reset took effect in clk cycle %0d, which the bench holds unreachable",
                         reset_kind(k), clk_index));
        reached_clk[clk_index] = 1;
      end
      if (ring_index >= 1 && ring_index <= transfer_ring_cycles) reached_ring[ring_index] = 1;
      text = {text, $sformatf(", %s reset in clk cycle %0d and ring_clk cycle %0d", reset_kind(k),
                              clk_index, ring_index)};
    end
    $display("%s %s step %0d for %s cycle %0d: start %0.3f ns%s", transfer_label(from_clk), reset_kind(kind),
             sweep_steps, clock_label(target_clk), target, start_ns, text);
  endtask

  // Each marked beat after the first drops the one-beat pair before it
  task automatic add_drops(int count);
    int drops_start;
    if (!(rx_synced && rx_count > 0)) queue_beats(0, 0, 1, 0);
    wait_accepted();
    drops_start = expected_drops;
    for (int k = 0; k < count; k++) queue_beats((k + 1) % pair_total, 0, 1, 0);
    wait_accepted();
    if (expected_drops != drops_start + count)
      fail($sformatf("bench made %0d drops, not %0d", expected_drops - drops_start, count));
    sweep_drops += count;
  endtask

  // Refresh of a new drop count, from the clk edge that accepts the drop
  task automatic refresh_step(int kind, bit target_clk, int target);
    plan_t  plan;
    longint accept_cycle;
    int     drops_before;

    // random start state
    add_drops(1 + random_below(test_random, 4));
    wait_ns(SETTLE_NS);
    expect_counts(sweep_pairs, sweep_drops);
    poll_drop = '{16'(sweep_drops), 16'(sweep_drops + 1), 16'h0};
    poll_pair = '{16'(sweep_pairs), 16'(sweep_pairs), 16'h0};
    poll_start(kind == RESET_CORE ? POLL_CORE : kind == RESET_RING ? POLL_RING : POLL_BOTH);
    if (!plan_step(1, kind, target_clk, target,
                   $realtime + 2.0 * clk_period_ns + real'(random_below(test_random, PHASE_NS)), plan))
      fail($sformatf("no start reaches %s cycle %0d with a %s reset", clock_label(target_clk), target,
                     reset_kind(kind)));

    // dropping beat offered in the cycle before the start
    accept_cycle = longint'($floor((plan.start_ns - clk_first_edge()) / clk_period_ns + 0.5)) + 1;
    source_queue.push_back(make_beat(1, 0, 0, accept_cycle - 1));
    drops_before    = expected_drops;
    lag_new         = 16'(sweep_drops + 1);
    lag_arm         = 1;
    poll_drops_from = plan.start_ns - 2.0 * RING_PERIOD_NS;
    poll_drops_to   = plan.start_ns + 4.0 * RING_PERIOD_NS;
    core_assert_ns  = -1.0;
    ring_assert_ns  = -1.0;
    #(plan.fall_ns - $realtime);
    reset_pulses(kind);
    lag_arm = 0;
    if (!source_idle()) begin
      source_stop();
      $display("refresh %s step %0d: dropping beat not accepted", reset_kind(kind), sweep_steps);
    end else begin
      if (source_last_accept != accept_cycle)
        $display("dropping beat accepted at cycle %0d, planned %0d", source_last_accept, accept_cycle);
      mark_reached(1, kind, target_clk, target, source_accept_ns);
    end
    sweep_steps++;
    wait_ns(SETTLE_NS);
    ring_poll       = 0;
    poll_drops_from = -1.0;
    poll_drops_to   = -1.0;

    // counts after the reset
    if (kind == RESET_RING) begin
      if (expected_drops != drops_before + 1) fail("dropping beat not counted across a ring reset");
      sweep_drops++;
    end else begin
      sweep_pairs = 0;
      sweep_drops = 0;
    end
    expect_counts(sweep_pairs, sweep_drops);
    if (kind == RESET_BOTH) ring_expect(0, ADDR_CONTROL, 16'h0, 16'h0);
  endtask

  function automatic int post_clear();
    counters_cleared();
    return ring_post(1, ADDR_CONTROL, 16'h1);
  endfunction

  // CLEAR, from the ring_clk edge that samples the write
  task automatic clear_step(int kind, bit target_clk, int target);
    plan_t       plan;
    real         post_ns;
    real         release_ns;
    int          id;
    logic [15:0] value;
    bit          answered;

    // random start state
    add_drops(1 + random_below(test_random, 4));
    wait_ns(SETTLE_NS);
    expect_counts(0, sweep_drops);
    poll_drop = '{16'(sweep_drops), 16'h0, 16'h0};
    poll_pair = '{16'h0, 16'h0, 16'h0};
    poll_start(POLL_ANY);
    if (!plan_step(0, kind, target_clk, target,
                   $realtime + 2.0 * RING_PERIOD_NS + real'(random_below(test_random, PHASE_NS)), plan))
      fail($sformatf("no start reaches %s cycle %0d with a %s reset", clock_label(target_clk), target,
                     reset_kind(kind)));

    // The write is queued just after the edge before the start, so the
    // driver offers it at the next falling edge.
    post_ns         = plan.start_ns - RING_PERIOD_NS + 1.0;
    core_assert_ns  = -1.0;
    ring_assert_ns  = -1.0;
    clear_sample_ns = -1.0;
    fork
      begin
        #(plan.fall_ns - $realtime);
        reset_pulses(kind);
      end
      begin
        #(post_ns - $realtime);
        id = post_clear();
      end
    join
    release_ns = $realtime;
    ring_wait(id, value, answered);
    if (!answered || value !== 16'h1) fail($sformatf("CLEAR write answered %h", value));
    mark_reached(0, kind, target_clk, target, clear_sample_ns);
    sweep_steps++;

    // A pending CLEAR completes after a core reset alone. After a ring reset
    // it is complete or lost as a whole, and a lost one is repeated.
    if (kind == RESET_CORE) begin
      wait_ns(REFRESH_NS);
      ring_poll = 0;
      wait_clear_done(release_ns);
      wait_ns(SETTLE_NS);
      expect_counts(0, 0);
    end else begin
      wait_ns(SETTLE_NS);
      ring_poll = 0;
      ring_expect(0, ADDR_CONTROL, 16'h0, 16'h0);
      ring_access(0, ADDR_DROPS, 16'h0, value);
      if (kind == RESET_BOTH && value !== 16'h0) fail($sformatf("DROP_COUNT %h after both resets", value));
      if (value !== 16'(sweep_drops) && value !== 16'h0)
        fail($sformatf("DROP_COUNT %h after a ring reset in CLEAR", value));
      ring_expect(0, ADDR_DROPS, 16'h0, value);
      if (value !== 16'h0) begin
        clear_counters(0);
        wait_ns(SETTLE_NS);
      end
      expect_counts(0, 0);
    end
    sweep_drops = 0;
  endtask

  // Possible clk cycles first, then missed ring_clk cycles, in two passes
  task automatic sweep_kind(bit from_clk, int kind);
    int    clk_count;
    int    clk_possible;
    int    ring_count;
    string note;
    for (int n = 0; n <= MAX_CYCLES; n++) begin
      reached_clk[n]  = 0;
      reached_ring[n] = 0;
    end
    find_possible(from_clk, kind);
    sweep_steps = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 1; n <= transfer_clk_cycles; n++) begin
        if (reached_clk[n] || !possible_clk[n]) continue;
        if (from_clk) refresh_step(kind, 1, n);
        else clear_step(kind, 1, n);
      end
      for (int m = 1; m <= transfer_ring_cycles; m++) begin
        if (reached_ring[m]) continue;
        if (from_clk) refresh_step(kind, 0, m);
        else clear_step(kind, 0, m);
      end
    end

    // cycles reached
    clk_count    = 0;
    clk_possible = 0;
    ring_count   = 0;
    for (int n = 1; n <= transfer_clk_cycles; n++) begin
      clk_count    += reached_clk[n];
      clk_possible += possible_clk[n];
    end
    for (int m = 1; m <= transfer_ring_cycles; m++) ring_count += reached_ring[m];
    note = "";
    if (clk_possible < transfer_clk_cycles)
      note = $sformatf("; the other %0d clk cycles hold no ring_clk edge at any phase that the clocks take",
                       transfer_clk_cycles - clk_possible);
    $display("SWEEP %s %s: %0d of %0d clk cycles, %0d of %0d ring_clk cycles%s", transfer_label(from_clk),
             reset_kind(kind), clk_count, transfer_clk_cycles, ring_count, transfer_ring_cycles, note);
    if (clk_count != clk_possible || ring_count != transfer_ring_cycles) sweep_short = 1;
  endtask

  // +reset=core, ring or both runs one kind alone
  task automatic run_reset_sweep();
    bit    from_clk;
    string only_kind;
    only_kind = "all";
    void'($value$plusargs("reset=%s", only_kind));
    if (only_kind != "all" && only_kind != "core" && only_kind != "ring" && only_kind != "both")
      fail($sformatf("unknown reset kind %s", only_kind));
    if (transfer_name != "refresh" && transfer_name != "clear") fail($sformatf("unknown transfer %s", transfer_name));
    from_clk             = (transfer_name != "clear");
    transfer_clk_cycles  = int'($ceil(TRANSFER_NS / clk_period_ns - GRID_EPS));
    transfer_ring_cycles = int'($ceil(TRANSFER_NS / RING_PERIOD_NS - GRID_EPS));
    if (transfer_clk_cycles > MAX_CYCLES) fail($sformatf("%0d clk cycles in a transfer", transfer_clk_cycles));
    ring_background = 1;
    if (from_clk) begin
      queue_pair(1, 0);
      wait_decoded();
      sweep_pairs = 1;
    end
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      if (only_kind == "all" || only_kind == reset_kind(kind)) sweep_kind(from_clk, kind);
    end

    // the crossing still works
    add_drops(2);
    wait_ns(SETTLE_NS);
    expect_counts(sweep_pairs, sweep_drops);
    clear_counters(0);
    wait_ns(SETTLE_NS);
    expect_counts(0, 0);

    if (from_clk) begin
      $display("%0d DROP_COUNT reads in the first %0d ring_clk edges after a drop", lag_reads, LAG_EDGES);
      if (lag_reads == 0) fail("no DROP_COUNT read fell in the first ring_clk edges after a drop");
    end
    if (sweep_short) fail("a reset sweep missed cycles of its transfer");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    longint period;
    longint period_max;
    int     count;
    count = 5;
    ring_background = 1;
    for (int p = 0; p < count; p++) queue_pair((p + 4) % pair_total, 0);
    wait_decoded();
    period_max = 0;
    for (int p = 1; p < last_beat_cycle.size(); p++) begin
      period = last_beat_cycle[p] - last_beat_cycle[p - 1];
      if (period > period_max) period_max = period;
      if (period != PAIR_PERIOD)
        fail($sformatf("pair period %0d cycles with the source always ready, not %0d", period, PAIR_PERIOD));
    end
    $display("FIGURE pair_cycles %0d", period_max);
    $display("FIGURE pair_latency_cycles %0d", latency_max);
    $display("FIGURE pair_latency_spread_cycles %0d", latency_max - latency_min);
    if (period_max > PERIOD_LIMIT) fail($sformatf("pair period %0d over %0d cycles", period_max, PERIOD_LIMIT));
    wait_ns(SETTLE_NS);
    expect_counts(count, 0);
  endtask

  task automatic run_linerate();
    longint start;
    longint period;
    int     count;
    count = 3;
    ring_background = 1;
    start = cycle + 2;
    for (int p = 0; p < count; p++) queue_paced((p + 2) % pair_total, start, p * BEATS_IN);
    wait_decoded();
    for (int p = 1; p < last_beat_cycle.size(); p++) begin
      period = last_beat_cycle[p] - last_beat_cycle[p - 1];
      $display("pair period %0d cycles", period);
      if (period > PERIOD_LIMIT) fail($sformatf("pair period %0d over %0d at the line rate", period, PERIOD_LIMIT));
    end
    $display("largest beat delay behind the line-rate schedule %0d cycles", late_max);
    if (late_max > LINE_SLACK) fail($sformatf("source fell %0d cycles behind the line rate", late_max));

    // idle gap, then one more pair
    repeat (4000 + random_below(test_random, 500)) @(negedge clk);
    queue_paced(6 % pair_total, cycle + 2, 0);
    wait_decoded();
    if (late_max > LINE_SLACK) fail($sformatf("source fell %0d cycles behind the line rate", late_max));
    wait_ns(SETTLE_NS);
    expect_counts(count + 1, 0);
  endtask

  task automatic run_backpressure();
    int count;
    count = 4;
    ring_background = 1;
    ring_dense      = 1;
    for (int p = 0; p < count; p++) queue_pair(random_below(test_random, pair_total), 1);
    wait_decoded();
    ring_dense = 0;
    wait_ns(SETTLE_NS);
    expect_counts(count, 0);
  endtask

  task automatic run_midpair();
    int drops;
    ring_background = 1;

    // unmarked beats after reset and after complete pairs are dropped uncounted
    queue_beats(0, 100, 20, 0);
    queue_beats(7 % pair_total, 0, 1, 0);
    queue_beats(5 % pair_total, 0, 300, 0);
    queue_pair(1 % pair_total, 0);
    queue_beats(6 % pair_total, 7, 30, 0);
    queue_beats(2 % pair_total, 0, BEATS_IN - 1, 0);
    queue_pair(3 % pair_total, 0);
    queue_beats(2 % pair_total, 700, 25, 1);
    queue_beats(4 % pair_total, 0, BEATS_OUT, 0);
    queue_pair(8 % pair_total, 0);
    wait_decoded();
    if (expected_drops != 4) fail($sformatf("bench counted %0d drops", expected_drops));
    if (unmarked_drops != 75) fail($sformatf("bench counted %0d unmarked beats", unmarked_drops));
    wait_ns(SETTLE_NS);
    expect_counts(3, 4);

    // Each marked beat drops the one-beat pair before it, which takes
    // DROP_COUNT past bit 13.
    for (int k = 0; k < DROP_BURST; k++) queue_beats(k % pair_total, 0, 1, 0);
    wait_accepted();
    drops = 4 + DROP_BURST - 1;
    if (expected_drops != drops) fail($sformatf("bench counted %0d drops, not %0d", expected_drops, drops));
    wait_ns(SETTLE_NS);
    expect_counts(3, drops);
  endtask

  task automatic run_core_reset();
    int  reset_beat;
    int  reset_out;
    real start;
    ring_background = 1;
    ring_dense      = 1;
    queue_pair(1, 0);
    queue_pair(2 % pair_total, 0);
    queue_pair(3 % pair_total, 0);

    // reset with pair 2 decoding and pair 3 half received
    reset_beat = 100 + random_below(test_random, 800);
    wait_pairs(1);
    while (!(rx_pair == 3 % pair_total && rx_count >= reset_beat)) @(negedge clk);
    #(real'(random_below(test_random, 80)) * clk_period_ns / 80.0);
    $display("core reset at beat %0d of the third pair", rx_count);
    while (source_queue.size() > 40) void'(source_queue.pop_back());
    queue_pair(4 % pair_total, 0);
    queue_pair(5 % pair_total, 0);
    core_reset_pulse();
    if (expected_pairs.size() != 0 || out_active) fail("pairs left after core reset");

    // reset in the output of the next pair
    reset_out = 10 + random_below(test_random, 490);
    while (!(out_active && out_index >= reset_out)) @(negedge clk);
    $display("core reset at output beat %0d", out_index);
    #0.3;
    set_core_reset(1'b0);
    start = $realtime;
    source_stop();
    source_filler = 1;
    release_with_marked_beat(start, 6 % pair_total);
    queue_pair(0, 0);
    wait_decoded();
    if (pairs_counted != 2) fail($sformatf("%0d pairs since the last reset", pairs_counted));
    ring_dense = 0;
    wait_ns(SETTLE_NS);
    expect_counts(2, 0);
  endtask

  task automatic run_ring_reset();
    real phase;
    real extra;
    ring_background = 1;
    queue_beats(4 % pair_total, 0, 7, 0);
    queue_pair(2 % pair_total, 0);
    wait_decoded();
    queue_pair(3 % pair_total, 0);
    ring_expect(1, ADDR_SCRATCH, 16'h1234, 16'h1234);
    scratch_model = 16'h1234;
    for (int i = 0; i < 8; i++) begin
      phase = 0.4 + real'(i) * 6.1 + real'(random_below(test_random, 5));
      extra = (i % 3 == 0) ? 0.0 : real'(random_below(test_random, 50)) + 0.25;
      ring_dense = 1;
      @(posedge ring_clk);
      #(phase);
      ring_reset_pulse(RESET_NS + extra);
      wait_ns(SETTLE_NS);
      ring_dense = 0;
      repeat (2) @(negedge ring_clk);
      $display("ring reset %0d: phase %0.2f ns, length %0.2f ns, first answer at edge %0d",
               i, phase, RESET_NS + extra, ring_first_answer);
      ring_first_answer = -1;
      expect_counts(1, 1);
      ring_expect(0, ADDR_SCRATCH, 16'h0, scratch_model);
      ring_expect(1, ADDR_SCRATCH, 16'hC000 + 16'(i), 16'hC000 + 16'(i));
      scratch_model = 16'hC000 + 16'(i);
    end
    if (ring_unanswered_count == 0) fail("no request went unanswered in ring reset");
    wait_decoded();
    wait_ns(SETTLE_NS);
    expect_counts(2, 1);
    ring_expect(0, ADDR_IDENT, 16'h0, IDENT_VALUE);
  endtask

  task automatic run_both_resets();
    longint reset_cycle;
    real    start;
    ring_background = 1;
    ring_dense      = 1;
    for (int p = 0; p < 3; p++) queue_pair(random_below(test_random, pair_total), 1);
    reset_cycle = cycle + 1500 + random_below(test_random, 12000);
    while (cycle < reset_cycle) @(negedge clk);
    #0.3;
    $display("both resets at cycle %0d, %0d pairs out, %0d beats of the next", cycle, pairs_done, rx_count);
    set_core_reset(1'b0);
    start = $realtime;
    fork
      ring_reset_pulse(RESET_NS);
    join_none
    source_stop();
    source_filler = 1;
    release_with_marked_beat(start, random_below(test_random, pair_total));
    wait_ns(SETTLE_NS);
    ring_expect(0, ADDR_CONTROL, 16'h0, 16'h0);
    expect_counts(0, 0);
    queue_pair(random_below(test_random, pair_total), 0);
    wait_decoded();
    ring_dense = 0;
    wait_ns(SETTLE_NS);
    expect_counts(2, 0);
  endtask

  task automatic run_registers();
    int          busy_single;
    int          busy_double;
    logic [15:0] value;
    real         done_time;
    real         post_time;
    int          id;
    bit          answered;
    ring_background = 1;

    // map and access rights
    if (COUNTER) begin
      ring_expect(0, ADDR_HIGH, 16'h0, 16'h0);
      ring_expect(1, ADDR_HIGH, 16'hFFFF, 16'h0);
    end
    ring_expect(0, ADDR_IDENT, 16'h0, IDENT_VALUE);
    ring_expect(1, ADDR_IDENT, 16'h1234, IDENT_VALUE);
    ring_expect(0, ADDR_IDENT, 16'h0, IDENT_VALUE);
    ring_expect(0, ADDR_CONTROL, 16'h0, 16'h0);
    ring_expect(1, ADDR_CONTROL, 16'h0, 16'h0);
    ring_expect(0, ADDR_SCRATCH, 16'h0, 16'h0);
    ring_expect(1, ADDR_SCRATCH, 16'hA5C3, 16'hA5C3);
    ring_expect(0, ADDR_SCRATCH, 16'h0, 16'hA5C3);
    ring_expect(1, ADDR_SCRATCH, 16'hFFFF, 16'hFFFF);
    ring_expect(0, ADDR_SCRATCH, 16'h0, 16'hFFFF);
    ring_expect(1, ADDR_SCRATCH, 16'h0000, 16'h0000);
    ring_expect(1, ADDR_SCRATCH, 16'h5A3C, 16'h5A3C);
    ring_expect(1, ADDR_PAIRS, 16'hFFFF, 16'h0);
    ring_expect(1, ADDR_DROPS, 16'hFFFF, 16'h0);
    ring_expect(1, ADDR_CORRECTED, 16'hFFFF, 16'h0);
    ring_expect(1, ADDR_FAILED, 16'hFFFF, 16'h0);
    ring_expect(0, ADDR_CORRECTED, 16'h0, 16'h0);
    ring_expect(0, ADDR_FAILED, 16'h0, 16'h0);
    if (COUNTER) begin
      ring_expect(0, ADDR_HIGH, 16'h0, 16'h0);
      ring_expect(1, ADDR_HIGH, 16'hFFFF, 16'h0);
    end
    for (int k = 0; k < 8; k++) begin
      ring_expect(1, UNMAPPED[k], 16'hFFFF, 16'h0);
      ring_expect(0, UNMAPPED[k], 16'h0, 16'h0);
    end
    ring_expect(0, ADDR_SCRATCH, 16'h0, 16'h5A3C);
    ring_expect(0, ADDR_CONTROL, 16'h0, 16'h0);
    expect_counts(0, 0);

    // counters after pairs and a drop
    queue_beats(4, 0, 5, 0);
    queue_pair(1, 0);
    queue_pair(3 % pair_total, 0);
    wait_pairs(1);
    wait_ns(SETTLE_NS);
    expect_counts(1, 1);
    while (!out_active) @(negedge clk);

    // PAIR_COUNT moves only after the last beat, and within the lag
    done_time = -1.0;
    forever begin
      post_time = $realtime;
      ring_access(0, ADDR_PAIRS, 16'h0, value);
      if (pairs_done == 2 && done_time < 0.0) done_time = last_beat_time;
      if (done_time < 0.0 || post_time < done_time) begin
        if (value !== 16'h1) fail($sformatf("PAIR_COUNT read %h before the last beat", value));
      end else if (post_time > done_time + REFRESH_NS) begin
        if (value !== 16'h2) fail($sformatf("PAIR_COUNT read %h 1 us after the last beat", value));
        break;
      end else if (value !== 16'h1 && value !== 16'h2) fail($sformatf("PAIR_COUNT read %h", value));
    end
    wait_decoded();
    expect_counts(2, 1);
    ring_expect(1, ADDR_PAIRS, 16'h0, 16'h2);
    ring_expect(1, ADDR_DROPS, 16'h0, 16'h1);

    // CONTROL bits 15:1 read 0 and clear nothing
    ring_expect(1, ADDR_CONTROL, 16'hFFFE, 16'h0);
    ring_expect(0, ADDR_CONTROL, 16'h0, 16'h0);
    wait_ns(SETTLE_NS);
    expect_counts(2, 1);

    // bits 25:24 of a request are kept in the answer
    ring_expect(0, ADDR_IDENT, 16'h0, IDENT_VALUE, 2'b01);
    ring_expect(1, ADDR_SCRATCH, 16'h3C5A, 16'h3C5A, 2'b10);
    ring_expect(0, ADDR_SCRATCH, 16'h0, 16'h3C5A, 2'b11);
    ring_expect(0, ADDR_PAIRS, 16'h0, 16'h2, 2'b11);
    ring_expect(1, ADDR_SCRATCH, 16'h5A3C, 16'h5A3C, 2'b01);

    // CLEAR
    clear_counters(1);
    wait_ns(SETTLE_NS);
    expect_counts(0, 0);
    ring_expect(0, ADDR_CONTROL, 16'h0, 16'h0);
    ring_expect(1, ADDR_CONTROL, 16'h0, 16'h0);
    queue_pair(5 % pair_total, 0);
    wait_decoded();
    wait_ns(SETTLE_NS);
    expect_counts(1, 0);
    ring_expect(0, ADDR_SCRATCH, 16'h0, 16'h5A3C);

    // one uncorrected frame beside a clean one, each way round
    queue_pair(mixed_pair(8 % pair_total, 1 % pair_total), 0);
    queue_pair(mixed_pair(2 % pair_total, 7 % pair_total), 0);
    wait_decoded();
    wait_ns(SETTLE_NS);
    expect_counts(3, 0);
    ring_expect(1, ADDR_CORRECTED, 16'hFFFF, FINAL ? model_corrected : 16'h0);
    ring_expect(1, ADDR_FAILED, 16'hFFFF, FINAL ? model_failed : 16'h0);
    if (FINAL && model_failed != 16'd2) fail($sformatf("bench expects %0d uncorrected frames, not 2", model_failed));

    // Bits 31:16 of the count stay 0 here, so the high half reads 0 after a
    // read and after a write of 0x10, with bits 15:0 not 0.
    if (COUNTER) begin
      if (model_corrected == 16'h0) fail("bench expects corrected bits after the mixed pairs");
      ring_expect(0, ADDR_CORRECTED, 16'h0, model_corrected);
      ring_expect(0, ADDR_HIGH, 16'h0, 16'h0);
      ring_expect(1, ADDR_HIGH, 16'h1234, 16'h0);
      ring_expect(1, ADDR_CORRECTED, 16'h5678, model_corrected);
      ring_expect(0, ADDR_HIGH, 16'h0, 16'h0);
      ring_expect(0, ADDR_CORRECTED, 16'h0, model_corrected);
    end

    // A CLEAR written while one is pending runs once more, so CONTROL reads 1
    // for at least another request and acknowledge round trip.
    clear_busy(1, busy_single);
    wait_ns(SETTLE_NS);
    expect_counts(0, 0);
    clear_busy(2, busy_double);
    wait_ns(SETTLE_NS);
    expect_counts(0, 0);
    $display("CONTROL read 1 for %0d ring cycles after one CLEAR and %0d after two", busy_single, busy_double);
    if (busy_double < busy_single + CLEAR_AGAIN_MIN)
      fail($sformatf("second CLEAR did not run: busy %0d cycles after two writes, %0d after one",
                     busy_double, busy_single));

    // frames that fail on x weight, x index or y parity alone
    if (FINAL) begin
      for (int p = 0; p < check_total; p++) queue_pair(check_first + p, 0);
      wait_decoded();
      wait_ns(SETTLE_NS);
      expect_counts(check_total, 0);
      if (model_failed != 16'(2 * check_total))
        fail($sformatf("bench expects %0d uncorrected frames, not %0d", model_failed, 2 * check_total));
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("transfer=%s", transfer_name));
    source_random = source_random ^ (seed * 32'h9E37_79B9);
    ring_random   = ring_random ^ (seed * 32'h85EB_CA6B);
    test_random   = test_random ^ (seed * 32'hC2B2_AE35);
    load_cases();
    add_span(16'h0, 16'h0);
    $display("test %s, seed %0d, %0d pairs, clk %0.3f ns, ring_clk phase %0.2f ns, %s revision",
             test_name, seed, pair_total, clk_period_ns, ring_phase_ns, REVISION);
    if (METAL && !FINAL) fail("SUNDRESS_METAL is given without SUNDRESS_FINAL");
    if (COUNTER && !METAL) fail("SUNDRESS_COUNTER is given without SUNDRESS_METAL");

    case (test_name)
      "workload":     cycle_limit = 50000;
      "linerate":     cycle_limit = 45000;
      "backpressure": cycle_limit = 45000;
      "midpair":      cycle_limit = 45000;
      "core_reset":   cycle_limit = 50000;
      "ring_reset":   cycle_limit = 30000;
      "both_resets":  cycle_limit = 45000;
      "reset_sweep":  cycle_limit = 500000;
      "registers":    cycle_limit = 75000;
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    start_up();
    case (test_name)
      "workload":     run_workload();
      "linerate":     run_linerate();
      "backpressure": run_backpressure();
      "midpair":      run_midpair();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "both_resets":  run_both_resets();
      "reset_sweep":  run_reset_sweep();
      "registers":    run_registers();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing may be left over
    wait_decoded();
    repeat (4) @(negedge ring_clk);
    if (ring_queue.size() != 0) fail("ring requests left");
    $display("%0d pairs decoded, latency %0d cycles, %0d beats lost in core reset, %0d dropped before a marked beat",
             pairs_done, latency_max, lost_beats, unmarked_drops);
    $display("%0d packets forwarded, %0d answered, %0d unanswered",
             ring_forwarded_count, ring_answered_count, ring_unanswered_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
