// ===========================================================================
// activity_stage.sv
// Register on a gated clock from the parent
// ===========================================================================

module activity_stage (
  input  logic       clk,
  input  logic [3:0] data
);

  logic [3:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= data;
  end

endmodule
