// ===========================================================================
// activity_sample.sv
// Small design of the register activity check
// ===========================================================================

module activity_sample (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  input  logic       load,
  input  logic [3:0] data
);

  logic [3:0] count_q;
  logic [3:0] pipe_q [2];
  logic [3:0] held_q;
  logic [3:0] start_q;
  logic [1:0] ring_q;
  logic       stage_clk;

  // -------------------------------------------------------------------------
  // Free clock
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (load) begin
      count_q <= count_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    pipe_q[0] <= data;
    pipe_q[1] <= pipe_q[0];
  end

  always_ff @(posedge clk) begin
    if (load && data[0]) begin
      held_q <= data;
    end
  end

  // The load condition is a register that changes on the same edge
  always_ff @(posedge clk) begin
    if (count_q == 4'd0) begin
      start_q <= data;
    end
  end

  // -------------------------------------------------------------------------
  // Gated stage
  // -------------------------------------------------------------------------

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  activity_stage u_stage (
    .clk  (stage_clk),
    .data (data)
  );

  // -------------------------------------------------------------------------
  // Ring clock
  // -------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_q <= '0;
    end else if (data[3]) begin
      ring_q <= ring_q + 2'd1;
    end
  end

endmodule
