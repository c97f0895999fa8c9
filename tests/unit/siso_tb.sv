// ===========================================================================
// siso_tb.sv
// Unit test of component_siso against model vectors
// ===========================================================================

`timescale 1ns/1ps

module siso_tb;

  localparam int HAMMING_LATENCY = 7;
  localparam int PARITY_LATENCY  = 3;
  localparam int TAG_BITS        = 16;
  localparam int ROW_BITS        = 444;
  localparam int MAX_ROWS        = 16384;

  logic                clk = 1'b0;
  logic                rst_n;
  logic                test_mode;
  logic                in_valid;
  logic                in_hamming;
  logic [TAG_BITS-1:0] in_tag;
  logic [63:0]         in_channel;
  logic [63:0]         in_extrinsic_a;
  logic [63:0]         in_extrinsic_b;
  logic                out_valid;
  logic [TAG_BITS-1:0] out_tag;
  logic [127:0]        out_extrinsic;
  logic [95:0]         out_apriori;

  always #5 clk = ~clk;

  component_siso #(
    .TAG_BITS (TAG_BITS)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .in_valid       (in_valid),
    .in_hamming     (in_hamming),
    .in_tag         (in_tag),
    .in_channel     (in_channel),
    .in_extrinsic_a (in_extrinsic_a),
    .in_extrinsic_b (in_extrinsic_b),
    .out_valid      (out_valid),
    .out_tag        (out_tag),
    .out_extrinsic  (out_extrinsic),
    .out_apriori    (out_apriori)
  );

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------

  logic [ROW_BITS-1:0] vectors [MAX_ROWS];
  int                  row_count;
  string               vector_file;

  function automatic logic [3:0] row_kind(int row);
    return vectors[row][443:440];
  endfunction

  function automatic logic [7:0] row_gap(int row);
    return vectors[row][439:432];
  endfunction

  function automatic logic [15:0] row_tag(int row);
    return vectors[row][431:416];
  endfunction

  function automatic logic [191:0] row_inputs(int row);
    return vectors[row][415:224];
  endfunction

  function automatic logic [127:0] row_extrinsic(int row);
    return vectors[row][223:96];
  endfunction

  function automatic logic [95:0] row_apriori(int row);
    return vectors[row][95:0];
  endfunction

  // -------------------------------------------------------------------------
  // Scoreboard
  // -------------------------------------------------------------------------

  int cycle = 0;
  int due [int];
  int checked = 0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Outputs change only at rising edges, so they are read at the falling one.
  always @(negedge clk) begin
    if (rst_n) begin
      if (due.exists(cycle)) begin
        automatic int row = due[cycle];
        checked++;
        if (out_valid !== 1'b1
            || out_tag !== row_tag(row)
            || out_extrinsic !== row_extrinsic(row)
            || out_apriori !== row_apriori(row)) begin
          failures++;
          $error("row %0d (%s) at cycle %0d: valid %b tag %h, extrinsic %h expected %h, a-priori %h expected %h",
                 row, row_kind(row) == 1 ? "hamming" : "parity", cycle, out_valid, out_tag,
                 out_extrinsic, row_extrinsic(row), out_apriori, row_apriori(row));
        end
        due.delete(cycle);
      end else if (out_valid !== 1'b0) begin
        failures++;
        $error("out_valid %b at cycle %0d with no row due", out_valid, cycle);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Driver
  // -------------------------------------------------------------------------

  task automatic idle_cycle();
    in_valid = 1'b0;
    in_hamming = 1'($urandom);
    in_tag = TAG_BITS'($urandom);
    in_channel = {$urandom, $urandom};
    in_extrinsic_a = {$urandom, $urandom};
    in_extrinsic_b = {$urandom, $urandom};
    @(negedge clk);
  endtask

  initial begin
    automatic int last_hamming = -1000;
    automatic int sample;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/siso/siso_vectors.hex";
    end
    for (int row = 0; row < MAX_ROWS; row++) begin
      vectors[row] = '1;
    end
    $readmemh(vector_file, vectors);
    row_count = 0;
    while (row_count < MAX_ROWS && row_kind(row_count) != 4'hf) begin
      row_count++;
    end
    assert (row_count > 0) else $fatal(1, "no vectors in %s", vector_file);

    test_mode = 1'b0;
    rst_n = 1'b0;
    repeat (4) idle_cycle();
    rst_n = 1'b1;
    repeat (2) idle_cycle();

    for (int row = 0; row < row_count; row++) begin
      repeat (row_gap(row)) idle_cycle();

      // A parity row may not finish before a Hamming row ahead of it.
      if (row_kind(row) == 0) begin
        while (cycle + 1 + PARITY_LATENCY <= last_hamming + HAMMING_LATENCY) begin
          idle_cycle();
        end
      end

      sample = cycle + 1;
      if (row_kind(row) == 1) begin
        last_hamming = sample;
        due[sample + HAMMING_LATENCY] = row;
      end else begin
        due[sample + PARITY_LATENCY] = row;
      end
      in_valid = 1'b1;
      in_hamming = row_kind(row) == 1;
      in_tag = row_tag(row);
      {in_channel, in_extrinsic_a, in_extrinsic_b} = row_inputs(row);
      @(negedge clk);
    end

    repeat (HAMMING_LATENCY + 4) idle_cycle();

    if (checked != row_count) begin
      failures++;
      $error("%0d of %0d rows came out", checked, row_count);
    end
    if (failures != 0) begin
      $fatal(1, "siso_tb: %0d failures in %0d rows", failures, row_count);
    end
    $display("siso_tb: %0d rows passed", row_count);
    $finish;
  end

endmodule
