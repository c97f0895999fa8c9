// ===========================================================================
// ring_miter.sv
// Clocks and resets around the register ring pair
// ===========================================================================

module ring_miter #(
  parameter int CLOCK_EDGES_MIN = 5,
  parameter int CLOCK_EDGES_MAX = 6
) (
  input  logic        rst_n,
  input  logic        ring_edge,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic        pair_done,
  input  logic        pair_dropped,
  input  logic [15:0] corrected_flips,
  input  logic        frame_failed
);

  logic clk;
  logic ring_clk;

  ring_pair u_pair (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .pair_done       (pair_done),
    .pair_dropped    (pair_dropped),
    .corrected_flips (corrected_flips),
    .frame_failed    (frame_failed)
  );

  // -------------------------------------------------------------------------
  // Clocks on the global clock
  // -------------------------------------------------------------------------
  // clk toggles at every step. ring_clk is high for one step at each of its
  // rising edges, which may fall in either phase of clk.
  logic clk_level     = 1'b0;
  logic ring_level    = 1'b0;
  logic started       = 1'b0;
  logic ring_seen     = 1'b0;
  logic clk_rise;

  always @($global_clock) begin
    clk_level     <= !clk_level;
    ring_level    <= ring_edge;
    started       <= 1'b1;
    if (ring_edge) begin
      ring_seen <= 1'b1;
    end
  end

  assign clk      = clk_level;
  assign ring_clk = ring_level;
  assign clk_rise = !clk_level;

  always @* begin
    assume (!(ring_edge && ring_level));
  end

  // Between two rising ring_clk edges lie CLOCK_EDGES_MIN to CLOCK_EDGES_MAX
  // rising clk edges (50 ns over 8.47 ns gives 5 or 6, over 8.00 ns 6 or 7).
  logic [3:0] clock_edges = 4'd0;

  always @($global_clock) begin
    if (ring_edge) begin
      clock_edges <= {3'd0, clk_rise};
    end else if (clk_rise && clock_edges != 4'd15) begin
      clock_edges <= clock_edges + 4'd1;
    end
  end

  always @* begin
    assume (clock_edges <= CLOCK_EDGES_MAX);
    if (ring_edge && ring_seen) begin
      assume (clock_edges >= CLOCK_EDGES_MIN);
    end
  end

  // Both resets are asserted at the start, and afterwards either may pulse
  // for any length.
  always @* begin
    if (!started) begin
      assume (!rst_n);
      assume (!ring_rst_n);
    end
  end

endmodule
