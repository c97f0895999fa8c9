// ===========================================================================
// siso_miter.sv
// Component SISO against one with a mutated Hamming SISO
// ===========================================================================

module siso_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic        in_hamming,
  input  logic [15:0] in_tag,
  input  logic [63:0] in_channel,
  input  logic [63:0] in_extrinsic_a,
  input  logic [63:0] in_extrinsic_b
);

  // -------------------------------------------------------------------------
  // Outputs of each copy
  // -------------------------------------------------------------------------
`ifdef LEVEL_LOWPOWER
  localparam int WIDTH = 177;
`define SISO_OUTPUTS(out) \
    .out_valid        (out[0]), \
    .out_tag          (out[16:1]), \
    .out_scaled       (out[80:17]), \
    .out_decision     (out[96:81]), \
    .out_channel      (out[160:97]), \
    .out_channel_sign (out[176:161])
`elsif LEVEL_FAST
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
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // -------------------------------------------------------------------------
  // Every output equal
  // -------------------------------------------------------------------------
  always_comb begin
    assert (design_out == mutant_out);
  end

  // -------------------------------------------------------------------------
  // Induction lemmas
  // -------------------------------------------------------------------------
`define SAME(name) assert (u_design.name == u_mutant.name);

  // Component registers
  always_comb begin
    `SAME(apriori)
    `SAME(tag)
    `SAME(hamming_valid)
    `SAME(parity_valid)
`ifdef LEVEL_FINAL
    `SAME(channel_sign)
`endif
  end

  // Parity path
  always_comb begin
    `SAME(u_parity_siso.valid)
    `SAME(u_parity_siso.quad_1)
    `SAME(u_parity_siso.apriori_1)
    `SAME(u_parity_siso.tag_1)
    `SAME(u_parity_siso.row_2)
    `SAME(u_parity_siso.row_parity_2)
    `SAME(u_parity_siso.apriori_2)
    `SAME(u_parity_siso.tag_2)
`ifdef LEVEL_FINAL
    `SAME(u_parity_siso.channel_sign_1)
    `SAME(u_parity_siso.channel_sign_2)
`endif
  end

  // Hamming path, each stage while it holds a row. The mutant loads every
  // stage at every edge, so a stage without a row may differ.
`ifdef NO_VALID_CONDITION
`define STAGE(k, name) `SAME(u_hamming_siso.name)
`else
`define STAGE(k, name) if (u_design.u_hamming_siso.valid[k]) assert (u_design.u_hamming_siso.name == u_mutant.u_hamming_siso.name);
`endif

  always_comb begin
    `SAME(u_hamming_siso.valid)
    for (int stage = 1; stage <= 6; stage++) begin
      `STAGE(stage, tag[stage])
      `STAGE(stage, magnitude[stage])
      `STAGE(stage, hard[stage])
    end
    `STAGE(1, pair_with_0)
    `STAGE(1, pair_without_0)
    `STAGE(1, hard_parity)
    `STAGE(1, hard_syndrome)
    `STAGE(2, branch)
    `STAGE(2, hard_parity_2)
    `STAGE(2, hard_syndrome_2)
    `STAGE(3, pair_metric)
    `STAGE(3, branch_3)
    `STAGE(3, hard_parity_3)
    `STAGE(3, low_sum)
    `STAGE(3, high_sum)
    `STAGE(4, through)
    `STAGE(4, subset)
    `STAGE(5, group_high)
    `STAGE(5, group_low)
    `STAGE(6, minimum_same)
    `STAGE(6, minimum_other)
  end

endmodule
