// ===========================================================================
// reset_sync.sv
// Reset synchronizer for assertion and release
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic stable;

  // Both edges of the reset pass through the flops, which have no clear, so
  // the domain enters and leaves reset only at a clock edge.
  always_ff @(posedge clk) begin
    meta   <= rst_n_in;
    stable <= meta;
  end

  // Scan bypass
  assign rst_n_out = test_mode ? rst_n_in : stable;

endmodule
