// ============================================================================
// compact_input_buffer_tb.sv
// Input buffer unit test against a reference model
// ============================================================================

`timescale 1ns/1ps

module compact_input_buffer_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  BEATS_IN   = 1024;
  localparam int  WORDS      = 512;
  localparam int  LAST_BEAT  = 1023;
  localparam int  TAIL_READS = 3;
  localparam real CLK_NS     = 8.47;
  localparam int  MISS_LIMIT = 10;

  // ==========================================================================
  // Ports and unit
  // ==========================================================================

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic        llr_in_valid = 1'b0;
  logic        llr_in_first = 1'b0;
  logic [31:0] llr_in_data  = 32'h0;
  logic        llr_in_ready;
  logic        start_window = 1'b0;
  logic        pair_start;
  logic        pair_dropped;
  logic        issue_valid  = 1'b0;
  logic        issue_first  = 1'b0;
  logic [7:0]  issue_row    = 8'h0;
  logic        issue_half   = 1'b0;
  logic [31:0] frame0_data;
  logic [31:0] frame1_data;

  input_buffer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .llr_in_valid (llr_in_valid),
    .llr_in_first (llr_in_first),
    .llr_in_data  (llr_in_data),
    .llr_in_ready (llr_in_ready),
    .start_window (start_window),
    .pair_start   (pair_start),
    .pair_dropped (pair_dropped),
    .issue_valid  (issue_valid),
    .issue_first  (issue_first),
    .issue_row    (issue_row),
    .issue_half   (issue_half),
    .frame0_data  (frame0_data),
    .frame1_data  (frame1_data)
  );

  initial begin : core_clock
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Random numbers and misses
  // ==========================================================================

  int unsigned seed        = 1;
  int unsigned data_random = 32'h3C6E_F372;
  int unsigned test_random = 32'hA54F_F53A;

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_below(ref int unsigned state, input int unsigned limit);
    return next_random(state) % limit;
  endfunction

  longint cycle  = 0;
  int     misses = 0;

  task automatic miss(string text);
    $display("compact_input_buffer_tb: MISS %s (cycle %0d)", text, cycle);
    misses++;
    if (misses >= MISS_LIMIT) begin
      $display("compact_input_buffer_tb FAIL: %0d misses, stopped at cycle %0d", misses, cycle);
      $fatal(1, "unit test failed");
    end
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Beat b of a pair goes to frame b / 512, word b % 512. Pass 1 reads one
  // word of both frames a cycle, and a beat is taken only at an edge after
  // the edge at which its word was read, or when no pair is held. The last
  // beat of a pair also needs the start window in the cycle before, and the
  // new pair is then held with no word read until pass 1 reads word 0.
  bit          model_in_pair;
  int          model_beat;
  int          model_reads;
  bit          model_ready;
  bit          model_pair_start;
  bit          model_dropped;
  logic [31:0] model_memory [2][WORDS];
  bit          model_read_issued;
  int          model_read_word;
  bit          model_capture_due;
  logic [31:0] model_capture [2];
  bit          model_frame_known;
  logic [31:0] model_frame [2];

  // Figures of the run
  int     pairs_taken    = 0;
  int     beats_taken    = 0;
  int     drops          = 0;
  longint frames_checked = 0;
  int     resets         = 0;
  int     window_waits   = 0;

  task automatic model_reset();
    model_in_pair     = 0;
    model_beat        = 0;
    model_reads       = WORDS;
    model_ready       = 0;
    model_pair_start  = 0;
    model_dropped     = 0;
    model_read_issued = 0;
    model_capture_due = 0;
    model_frame_known = 0;
  endtask

  function automatic bit beat_allowed(bit in_pair, int beat, int reads, logic window);
    if (!in_pair) return reads > 0;
    return (beat % WORDS) < reads && (beat != LAST_BEAT || window === 1'b1);
  endfunction

  // Writes of beats taken in shift are blocked at the frame RAMs
  bit writes_blocked = 0;

  task automatic model_write(int beat, logic [31:0] data);
    if (!writes_blocked) model_memory[beat / WORDS][beat % WORDS] = data;
  endtask

  // One rising edge, with the inputs of the cycle that it ends
  task automatic model_edge(output bit taken, output bit taken_first, output int taken_beat);
    bit read_edge;
    bit fire;
    bit take_first;
    bit take_next;
    bit take_last;
    int reads;
    taken       = 0;
    taken_first = 0;
    taken_beat  = -1;
    if (!rst_n) begin
      model_reset();
      return;
    end

    // frame registers load a cycle after the read edge
    if (model_capture_due) begin
      model_frame       = model_capture;
      model_frame_known = 1;
    end
    model_capture_due = 0;
    read_edge = model_read_issued;
    if (read_edge) begin
      model_capture[0]  = model_memory[0][model_read_word];
      model_capture[1]  = model_memory[1][model_read_word];
      model_capture_due = 1;
    end

    // input handshake
    fire       = llr_in_valid && model_ready;
    take_first = fire && llr_in_first;
    take_next  = fire && !llr_in_first && model_in_pair;
    take_last  = take_next && model_beat == LAST_BEAT;
    reads      = model_reads + int'(read_edge);
    if (reads > WORDS) reads = WORDS;
    model_pair_start = take_last;
    model_dropped    = take_first && model_in_pair;
    if (fire) beats_taken++;
    if (take_first) begin
      if (model_in_pair) drops++;
      model_write(0, llr_in_data);
      taken       = 1;
      taken_first = 1;
      taken_beat  = 0;
      model_in_pair = 1;
      model_beat    = 1;
    end else if (take_next) begin
      model_write(model_beat, llr_in_data);
      taken      = 1;
      taken_beat = model_beat;
      if (take_last) begin
        pairs_taken++;
        model_in_pair = 0;
        model_beat    = 0;
        reads         = 0;
      end else begin
        model_beat++;
      end
    end else if (fire) begin
      taken = 1;
    end
    model_reads = reads;
    if (model_in_pair && model_beat == LAST_BEAT && start_window !== 1'b1 && model_reads == WORDS)
      window_waits++;
    model_ready = beat_allowed(model_in_pair, model_beat, model_reads, start_window);

    // read issued at this edge, sampled by the frame RAMs at the next
    model_read_issued = issue_valid && issue_first;
    model_read_word   = {issue_row, issue_half};
  endtask

  // ==========================================================================
  // Frame RAM pins of the derivative
  // ==========================================================================

  // Each frame RAM holds beats 2a and 2a + 1 of its frame at word a. A word
  // is written in one access with all mask bits set, at the first edge after
  // its odd beat at which the RAM is not read, which is at most one edge
  // late. Reads come only at even words, to both RAMs at once. A RAM with no
  // access holds all three strobes low, and shift blocks every access.
`ifdef COMPACT_UNIT
  bit          pending_write [2];
  int          pending_word  [2];
  logic [63:0] pending_data  [2];
  int          pending_waits [2];
  logic [31:0] even_beat_data;
  int          ram_writes    [2];
  int          ram_reads     [2];
  int          write_waits   = 0;

  task automatic pin_miss(int ram, string text);
    miss($sformatf("frame RAM %0d: %s (MEN %b WEN %b REN %b ADDR %h)", ram, text,
                   ram ? dut.u_llr_ram_1.u_sram.A_MEN : dut.u_llr_ram_0.u_sram.A_MEN,
                   ram ? dut.u_llr_ram_1.u_sram.A_WEN : dut.u_llr_ram_0.u_sram.A_WEN,
                   ram ? dut.u_llr_ram_1.u_sram.A_REN : dut.u_llr_ram_0.u_sram.A_REN,
                   ram ? dut.u_llr_ram_1.u_sram.A_ADDR : dut.u_llr_ram_0.u_sram.A_ADDR));
  endtask

  task automatic check_pins();
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  address;
    logic [63:0] din;
    logic [63:0] mask;
    bit          read_edge;
    read_edge = rst_n && model_read_issued && model_read_word % 2 == 0;
    for (int ram = 0; ram < 2; ram++) begin
      men     = ram ? dut.u_llr_ram_1.u_sram.A_MEN : dut.u_llr_ram_0.u_sram.A_MEN;
      wen     = ram ? dut.u_llr_ram_1.u_sram.A_WEN : dut.u_llr_ram_0.u_sram.A_WEN;
      ren     = ram ? dut.u_llr_ram_1.u_sram.A_REN : dut.u_llr_ram_0.u_sram.A_REN;
      address = ram ? dut.u_llr_ram_1.u_sram.A_ADDR : dut.u_llr_ram_0.u_sram.A_ADDR;
      din     = ram ? dut.u_llr_ram_1.u_sram.A_DIN : dut.u_llr_ram_0.u_sram.A_DIN;
      mask    = ram ? dut.u_llr_ram_1.u_sram.A_BM : dut.u_llr_ram_0.u_sram.A_BM;
      if (!rst_n) begin
        pending_write[ram] = 0;
        if (men !== 1'b0 || wen !== 1'b0 || ren !== 1'b0) pin_miss(ram, "access in reset");
      end else if (scan_en) begin
        if (men !== 1'b0 || wen !== 1'b0 || ren !== 1'b0) pin_miss(ram, "access in shift");
        if (!read_edge) pending_write[ram] = 0;
      end else if (read_edge) begin
        if (men !== 1'b1 || ren !== 1'b1 || wen !== 1'b0 || address !== 8'(model_read_word / 2))
          pin_miss(ram, $sformatf("no read of word %0d", model_read_word / 2));
        ram_reads[ram]++;
        if (pending_write[ram]) begin
          pending_waits[ram]++;
          write_waits++;
          if (pending_waits[ram] > 1) pin_miss(ram, "write waited a second read");
        end
      end else if (pending_write[ram]) begin
        if (men !== 1'b1 || wen !== 1'b1 || ren !== 1'b0 || address !== 8'(pending_word[ram]))
          pin_miss(ram, $sformatf("no write of word %0d", pending_word[ram]));
        else if (din !== pending_data[ram] || mask !== '1)
          pin_miss(ram, $sformatf("word %0d written as %h mask %h, not %h", pending_word[ram], din, mask,
                                  pending_data[ram]));
        pending_write[ram] = 0;
        ram_writes[ram]++;
      end else if (men !== 1'b0 || wen !== 1'b0 || ren !== 1'b0) begin
        pin_miss(ram, "access or strobe in an idle cycle");
      end
    end
  endtask

  // A pair of beats is owed as one write from the edge that takes its odd beat
  task automatic pin_beat(int beat, logic [31:0] data);
    int ram;
    if (beat % 2 == 0) begin
      even_beat_data = data;
      return;
    end
    ram = beat / WORDS;
    if (pending_write[ram]) pin_miss(ram, "write register loaded again before its write");
    pending_write[ram] = 1;
    pending_word[ram]  = (beat % WORDS) / 2;
    pending_data[ram]  = {data, even_beat_data};
    pending_waits[ram] = 0;
  endtask
`endif

  // ==========================================================================
  // Branch coverage of the derivative
  // ==========================================================================

  // One count for each arm of each decision in input_buffer and its frame
  // RAM wrapper, sampled in every cycle. RAM 1 is never written behind a
  // read, because frame 1's beats are taken only after pass 1 has read word
  // 511, so that arm must stay at zero.
`ifdef COMPACT_UNIT
  localparam int ARMS        = 30;
  localparam int ARM_NEVER   = 16;
  string arm_name  [ARMS];
  int    arm_count [ARMS];

  task automatic count_arms();
    bit condition [ARMS];
    condition[0]  = dut.take_first && !dut.in_pair_q;
    condition[1]  = dut.take_first && dut.in_pair_q;
    condition[2]  = dut.fire && !dut.llr_in_first && !dut.in_pair_q;
    condition[3]  = dut.take_next && !dut.take_last;
    condition[4]  = dut.take_last;
    condition[5]  = dut.in_pair_q && dut.beat_q == 10'(LAST_BEAT) && !dut.start_window;
    condition[6]  = !dut.fire && dut.in_pair_q;
    condition[7]  = !dut.fire && !dut.in_pair_q;
    condition[8]  = dut.pair_start;
    condition[9]  = dut.take_even && !dut.beat_q[9];
    condition[10] = dut.take_even && dut.beat_q[9] && !dut.take_first;
    condition[11] = dut.take_odd && !dut.beat_q[9];
    condition[12] = dut.take_odd && dut.beat_q[9];
    condition[13] = dut.write_q[0] && !dut.ram_read;
    condition[14] = dut.write_q[0] && dut.ram_read;
    condition[15] = dut.write_q[1] && !dut.ram_read;
    condition[16] = dut.write_q[1] && dut.ram_read;
    condition[17] = dut.ram_read;
    condition[18] = dut.read_q && dut.read_address_q[0];
    condition[19] = dut.issue_valid && dut.issue_first;
    condition[20] = !(dut.issue_valid && dut.issue_first);
    condition[21] = dut.read_done && !dut.odd_done && rst_n;
    condition[22] = dut.read_done && dut.odd_done;
    condition[23] = dut.ram_read_done && rst_n;
    condition[24] = !rst_n;
    condition[25] = dut.take_odd && dut.write_q != 2'b00;
    condition[26] = dut.u_llr_ram_0.enable && scan_en;
    condition[27] = dut.u_llr_ram_1.enable && scan_en;
    condition[28] = dut.take_odd && dut.beat_q[8:1] == 8'hFF;
    condition[29] = dut.take_even && test_mode;
    for (int i = 0; i < ARMS; i++) arm_count[i] += int'(condition[i]);
  endtask

  initial begin : arm_names
    arm_name[0]  = "marked beat outside a pair";
    arm_name[1]  = "marked beat in mid-pair";
    arm_name[2]  = "unmarked beat outside a pair";
    arm_name[3]  = "next beat of a pair";
    arm_name[4]  = "last beat of a pair";
    arm_name[5]  = "last beat held for the window";
    arm_name[6]  = "no beat, in a pair";
    arm_name[7]  = "no beat, outside a pair";
    arm_name[8]  = "read count cleared by pair_start";
    arm_name[9]  = "even beat of frame 0";
    arm_name[10] = "even beat of frame 1";
    arm_name[11] = "odd beat of frame 0";
    arm_name[12] = "odd beat of frame 1";
    arm_name[13] = "RAM 0 write at once";
    arm_name[14] = "RAM 0 write behind a read";
    arm_name[15] = "RAM 1 write at once";
    arm_name[16] = "RAM 1 write behind a read";
    arm_name[17] = "even half-row read";
    arm_name[18] = "odd half-row read";
    arm_name[19] = "read address loaded";
    arm_name[20] = "read address held";
    arm_name[21] = "frame from the low half";
    arm_name[22] = "frame from the held high half";
    arm_name[23] = "high half captured";
    arm_name[24] = "reset";
    arm_name[25] = "odd beat as the last write leaves";
    arm_name[26] = "RAM 0 access blocked in shift";
    arm_name[27] = "RAM 1 access blocked in shift";
    arm_name[28] = "odd beat of the top word";
    arm_name[29] = "even-beat register in test mode";
    for (int i = 0; i < ARMS; i++) arm_count[i] = 0;
  end
`endif

  // ==========================================================================
  // Sequencer stand-in
  // ==========================================================================

  // Pass 1 reads words 0 to 511 on consecutive cycles. The other passes are
  // cut to a random length, with random reads of the banks and gaps between
  // passes. The start window is open while idle and in the last three reads
  // of the last pass, and a start seen then begins pass 1 at the next edge.
  typedef enum {IDLE, FIRST, OTHER, TAIL} phase_t;

  phase_t phase       = IDLE;
  int     phase_index = 0;
  int     other_left  = 0;
  int     other_short = 1;
  bit     gaps_between_passes = 0;

  task automatic sequencer_outputs();
    start_window = phase == IDLE || phase == TAIL;
    case (phase)
      FIRST: begin
        issue_valid = 1'b1;
        issue_first = 1'b1;
        {issue_row, issue_half} = 9'(phase_index);
      end
      OTHER, TAIL: begin
        issue_valid = (phase == TAIL) || !gaps_between_passes || random_below(test_random, 4) != 0;
        issue_first = 1'b0;
        {issue_row, issue_half} = 9'(next_random(test_random));
      end
      default: begin
        issue_valid = 1'b0;
        issue_first = 1'(random_below(test_random, 2));
        {issue_row, issue_half} = 9'(next_random(test_random));
      end
    endcase
  endtask

  task automatic sequencer_edge(bit start);
    bit pair_end;
    if (!rst_n) begin
      phase = IDLE;
      return;
    end
    pair_end = phase == TAIL && phase_index == TAIL_READS - 1;
    if (start && !(phase == IDLE || pair_end)) miss("pair start outside the window");
    if (start) begin
      phase       = FIRST;
      phase_index = 0;
      return;
    end
    case (phase)
      FIRST: begin
        phase_index++;
        if (phase_index == WORDS) begin
          phase      = OTHER;
          other_left = other_short ? random_below(test_random, 60)
                                   : 300 + random_below(test_random, 2500);
        end
      end
      OTHER: begin
        if (other_left == 0) begin
          phase       = TAIL;
          phase_index = 0;
        end else begin
          other_left--;
        end
      end
      TAIL: begin
        phase_index++;
        if (phase_index == TAIL_READS) phase = IDLE;
      end
      default: ;
    endcase
  endtask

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
  bit     source_busy  = 0;
  longint last_accept  = 0;

  task automatic source_outputs();
    if (!source_busy && source_queue.size() > 0 && cycle >= source_queue[0].not_before &&
        cycle >= last_accept + source_queue[0].gap) begin
      source_current = source_queue.pop_front();
      source_busy    = 1;
    end
    if (source_busy) begin
      llr_in_valid = 1'b1;
      llr_in_first = source_current.first;
      llr_in_data  = source_current.data;
    end else begin
      llr_in_valid = 1'b0;
      llr_in_first = 1'(random_below(data_random, 2));
      llr_in_data  = next_random(data_random);
    end
  endtask

  function automatic int random_gap(int gap_kind);
    if (gap_kind == 0) return 0;
    case (random_below(test_random, 10))
      0, 1:    return 1 + random_below(test_random, 3);
      2:       return 4 + random_below(test_random, 20);
      default: return 0;
    endcase
  endfunction

  // Beat 0 of a pair is marked. Gap kind 0 is back to back, 1 random.
  task automatic queue_beats(int first_beat, int count, int gap_kind);
    beat_t item;
    for (int b = first_beat; b < first_beat + count; b++) begin
      item.data       = next_random(data_random);
      item.first      = b == 0;
      item.gap        = random_gap(gap_kind);
      item.not_before = 0;
      source_queue.push_back(item);
    end
  endtask

  task automatic queue_pairs(int count, int gap_kind);
    repeat (count) queue_beats(0, BEATS_IN, gap_kind);
  endtask

  // One beat in 6.25 cycles
  task automatic queue_paced(int count);
    beat_t  item;
    longint start;
    start = cycle + 2;
    for (int b = 0; b < count * BEATS_IN; b++) begin
      item.data       = next_random(data_random);
      item.first      = b % BEATS_IN == 0;
      item.gap        = 0;
      item.not_before = start + (b * 25) / 4;
      source_queue.push_back(item);
    end
  endtask

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  // Inputs change at the falling edge. The outputs and the RAM pins are
  // checked a nanosecond later, and the model then takes the rising edge.
  int   reset_cycles   = 3;
  bit   shift          = 0;
  event cycle_done;
  bit   last_taken     = 0;
  longint last_cycle   = 0;

  initial begin : cycle_loop
    bit taken;
    bit taken_first;
    bit start;
    int taken_beat;
    model_reset();
    forever begin
      @(negedge clk);
      cycle++;

      rst_n     = reset_cycles == 0;
      scan_en   = shift;
      test_mode = shift;
      if (reset_cycles > 0) reset_cycles--;
      sequencer_outputs();
      source_outputs();
      #1;

      // outputs of the cycle
      if (llr_in_ready !== (rst_n && model_ready))
        miss($sformatf("llr_in_ready %b, model %b", llr_in_ready, rst_n && model_ready));
      if (pair_start !== (rst_n && model_pair_start))
        miss($sformatf("pair_start %b, model %b", pair_start, rst_n && model_pair_start));
      if (pair_dropped !== (rst_n && model_dropped))
        miss($sformatf("pair_dropped %b, model %b", pair_dropped, rst_n && model_dropped));
      if (rst_n && model_frame_known) begin
        frames_checked++;
        if (frame0_data !== model_frame[0] || frame1_data !== model_frame[1])
          miss($sformatf("frame data %h %h, model %h %h", frame0_data, frame1_data, model_frame[0], model_frame[1]));
      end

`ifdef COMPACT_UNIT
      check_pins();
      count_arms();
`endif

      // the rising edge
      start = model_pair_start;
      model_edge(taken, taken_first, taken_beat);
      if (taken && source_busy) begin
        source_busy = 0;
        last_accept = cycle;
      end
`ifdef COMPACT_UNIT
      if (taken_beat >= 0) pin_beat(taken_beat, llr_in_data);
`endif
      if (taken_beat == LAST_BEAT) last_cycle = cycle;
      sequencer_edge(start);

      // The frame registers follow the RAM outputs while the gates are open
      // in test mode, so their value is known again only after a read.
      if (test_mode) model_frame_known = 0;
      -> cycle_done;
    end
  end

  // ==========================================================================
  // Waits
  // ==========================================================================

  function automatic bit source_idle();
    return source_queue.size() == 0 && !source_busy;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_drained();
    while (!(source_idle() && phase == IDLE && !model_in_pair)) @(cycle_done);
    wait_cycles(8);
  endtask

  task automatic pulse_reset(int length);
    reset_cycles = length;
    resets++;
    wait_cycles(length + 1);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Full rate, with short passes so that the next pair's pass 1 soon follows
  task automatic case_full_rate();
    other_short = 1;
    queue_pairs(6, 0);
    wait_drained();
  endtask

  // Random pacing and long decodes, in which the last beat waits for the window
  task automatic case_random_pacing();
    other_short         = 0;
    gaps_between_passes = 1;
    queue_pairs(4, 1);
    wait_drained();
    gaps_between_passes = 0;
  endtask

  task automatic case_line_rate();
    other_short = 0;
    queue_paced(3);
    wait_drained();
  endtask

  // Pairs cut after an even beat, after an odd beat, before the last beat and
  // after the first, and unmarked beats outside a pair
  task automatic case_mid_pair();
    other_short = 1;
    queue_beats(100, 7, 1);
    queue_pairs(1, 0);
    queue_beats(0, 2 * (1 + random_below(test_random, 500)), 1);
    queue_beats(0, 1 + 2 * random_below(test_random, 500), 0);
    queue_beats(0, BEATS_IN - 1, 0);
    queue_beats(0, 1, 0);
    queue_pairs(1, 1);
    queue_beats(700, 20, 0);
    queue_beats(0, WORDS + 1, 0);
    queue_pairs(1, 0);
    wait_drained();
  endtask

  // Resets in mid-pair, with a write owed, between an even and an odd read,
  // and in pass 1 of a pair while the next one comes in
  task automatic case_resets();
    int beat;
    other_short = 1;
    for (int r = 0; r < 8; r++) begin
      queue_pairs(2, r % 2);
      beat = 1 + random_below(test_random, 1000);
      case (r % 4)
        0: while (!(model_in_pair && model_beat >= beat)) @(cycle_done);
        1: while (!(model_in_pair && model_beat % 2 == 0 && model_beat > 2)) @(cycle_done);
        2: while (!(phase == FIRST && phase_index % 2 == 1)) @(cycle_done);
        default: begin
          while (phase != FIRST) @(cycle_done);
          wait_cycles(random_below(test_random, WORDS));
        end
      endcase
      source_queue.delete();
      pulse_reset(1 + random_below(test_random, 4));
    end
    wait_drained();
  endtask

  // A pair taken in shift is never written, so pass 1 then reads the pair
  // before it. Shift starts after that pair's pass 1 and ends between the
  // last write and the first read.
  task automatic case_shift();
    other_short = 0;
    queue_pairs(1, 0);
    wait_drained();
    shift          = 1;
    writes_blocked = 1;
    last_cycle     = 0;
    wait_cycles(4);
    queue_pairs(1, 1);
    while (!(last_cycle > 0 && cycle >= last_cycle + 2)) @(cycle_done);
    shift          = 0;
    writes_blocked = 0;
    wait_drained();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    data_random = data_random ^ (seed * 32'h9E37_79B9);
    test_random = test_random ^ (seed * 32'h85EB_CA6B);
    $display("compact_input_buffer_tb: seed %0d", seed);
    wait_cycles(6);

    case_full_rate();
    case_random_pacing();
    case_line_rate();
    case_mid_pair();
    case_resets();
    case_shift();
    queue_pairs(1, 0);
    wait_drained();

`ifdef COMPACT_UNIT
    begin
      int reached;
      reached = 0;
      for (int i = 0; i < ARMS; i++) begin
        $display("compact_input_buffer_tb: arm %-36s %0d", arm_name[i], arm_count[i]);
        if (i == ARM_NEVER) begin
          if (arm_count[i] > 0) miss($sformatf("arm reached that the schedule rules out: %s", arm_name[i]));
        end else if (arm_count[i] > 0) begin
          reached++;
        end else begin
          miss($sformatf("arm never reached: %s", arm_name[i]));
        end
      end
      $display("compact_input_buffer_tb: %0d of %0d reachable arms reached", reached, ARMS - 1);
      $display("compact_input_buffer_tb: frame RAM 0 %0d writes %0d reads, RAM 1 %0d writes %0d reads, %0d writes behind a read",
               ram_writes[0], ram_reads[0], ram_writes[1], ram_reads[1], write_waits);
    end
`endif

    if (pairs_taken < 15 || frames_checked == 0 || window_waits == 0)
      miss($sformatf("run too thin: %0d pairs, %0d frame words, %0d cycles with the last beat held",
                     pairs_taken, frames_checked, window_waits));
    if (misses > 0) begin
      $display("compact_input_buffer_tb FAIL: %0d misses", misses);
      $fatal(1, "unit test failed");
    end
    $display("compact_input_buffer_tb PASS: %0d cycles, %0d pairs, %0d beats, %0d drops, %0d resets, %0d frame words checked",
             cycle, pairs_taken, beats_taken, drops, resets, frames_checked);
    $finish;
  end

endmodule
