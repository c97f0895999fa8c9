// ===========================================================================
// siso_miter.sv
// Component SISO against one with a mutated Hamming SISO
// ===========================================================================

module siso_miter (
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic        in_hamming,
  input  logic [15:0] in_tag,
  input  logic [63:0] in_channel,
  input  logic [63:0] in_extrinsic_a,
  input  logic [63:0] in_extrinsic_b
);

  // Core clock, one edge per step of the global clock
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // -------------------------------------------------------------------------
  // Outputs of each release
  // -------------------------------------------------------------------------
`ifdef LEVEL_FAST
  localparam int WIDTH = 113;
`define SISO_OUTPUTS(out) \
    .out_valid        (out[0]), \
    .out_tag          (out[16:1]), \
    .out_scaled       (out[80:17]), \
    .out_decision     (out[96:81]), \
    .out_channel_sign (out[112:97])
`elsif LEVEL_FINAL
  localparam int WIDTH = 257;
`define SISO_OUTPUTS(out) \
    .out_valid        (out[0]), \
    .out_tag          (out[16:1]), \
    .out_extrinsic    (out[144:17]), \
    .out_apriori      (out[240:145]), \
    .out_channel_sign (out[256:241])
`else
  localparam int WIDTH = 241;
`define SISO_OUTPUTS(out) \
    .out_valid        (out[0]), \
    .out_tag          (out[16:1]), \
    .out_extrinsic    (out[144:17]), \
    .out_apriori      (out[240:145])
`endif

  logic [WIDTH-1:0] design_out;
  logic [WIDTH-1:0] mutant_out;

  // -------------------------------------------------------------------------
  // Design and mutated copies
  // -------------------------------------------------------------------------
  component_siso u_design (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .in_valid       (in_valid),
    .in_hamming     (in_hamming),
    .in_tag         (in_tag),
    .in_channel     (in_channel),
    .in_extrinsic_a (in_extrinsic_a),
    .in_extrinsic_b (in_extrinsic_b),
    `SISO_OUTPUTS(design_out)
  );

  component_siso_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .in_valid       (in_valid),
    .in_hamming     (in_hamming),
    .in_tag         (in_tag),
    .in_channel     (in_channel),
    .in_extrinsic_a (in_extrinsic_a),
    .in_extrinsic_b (in_extrinsic_b),
    `SISO_OUTPUTS(mutant_out)
  );

  // -------------------------------------------------------------------------
  // Start in reset
  // -------------------------------------------------------------------------
  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // -------------------------------------------------------------------------
  // Every output equal
  // -------------------------------------------------------------------------
  always @* begin
    assert (design_out == mutant_out);
  end

endmodule
