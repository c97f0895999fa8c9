// ===========================================================================
// hamming_siso.sv
// Min-sum SISO of one extended Hamming row
// ===========================================================================

module hamming_siso #(
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [95:0]         in_apriori,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [127:0]        out_extrinsic,
  output logic [95:0]         out_apriori
);

  // The metrics work on difference patterns d = c XOR h inside each section,
  // so pattern costs are plain subset sums of the magnitudes. The codeword
  // parity q of sub-trellis q then selects the even or odd difference class
  // as q XOR ph(s), and the end state becomes Lh, the syndrome of the hard
  // decisions. Every per-section metric below is indexed by (q, l).

  localparam int STAGES = 6;

  function automatic logic [7:0] lesser(input logic [7:0] a, input logic [7:0] b);
    return (b < a) ? b : a;
  endfunction

  // -------------------------------------------------------------------------
  // Valid pipeline and clock gate
  // -------------------------------------------------------------------------

  logic [STAGES:1] valid;
  logic            path_enable;
  logic            path_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  assign path_enable = in_valid | (|valid[STAGES-1:1]);

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (path_enable),
    .test_mode (test_mode),
    .gated_clk (path_clk)
  );

  // -------------------------------------------------------------------------
  // Row data carried to the end
  // -------------------------------------------------------------------------

  logic [4:0]          magnitude_in [16];
  logic [TAG_BITS-1:0] tag          [1:STAGES];
  logic [4:0]          magnitude    [1:STAGES][16];
  logic [15:0]         hard         [1:STAGES];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      magnitude_in[i] = in_apriori[6*i+5] ? 5'(-in_apriori[6*i +: 6]) : in_apriori[6*i +: 5];
    end
  end

  always_ff @(posedge path_clk) begin
    tag[1] <= in_tag;
    magnitude[1] <= magnitude_in;
    for (int i = 0; i < 16; i++) begin
      hard[1][i] <= in_apriori[6*i+5];
    end
    for (int n = 2; n <= STAGES; n++) begin
      tag[n] <= tag[n-1];
      magnitude[n] <= magnitude[n-1];
      hard[n] <= hard[n-1];
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: pair sums and section syndromes
  // -------------------------------------------------------------------------

  // pair_with_0[s][l] holds a0 + al, pair_without_0[s][l] the other two, so
  // the two even patterns of class (0, l) cost one or the other.
  logic [5:0] pair_with_0    [4][1:3];
  logic [5:0] pair_without_0 [4][1:3];
  logic [3:0] hard_parity;
  logic [1:0] hard_index [4];
  logic [1:0] hard_syndrome;

  always_ff @(posedge path_clk) begin
    for (int s = 0; s < 4; s++) begin
      pair_with_0[s][1] <= 6'(magnitude_in[4*s]) + 6'(magnitude_in[4*s+1]);
      pair_with_0[s][2] <= 6'(magnitude_in[4*s]) + 6'(magnitude_in[4*s+2]);
      pair_with_0[s][3] <= 6'(magnitude_in[4*s]) + 6'(magnitude_in[4*s+3]);
      pair_without_0[s][1] <= 6'(magnitude_in[4*s+2]) + 6'(magnitude_in[4*s+3]);
      pair_without_0[s][2] <= 6'(magnitude_in[4*s+1]) + 6'(magnitude_in[4*s+3]);
      pair_without_0[s][3] <= 6'(magnitude_in[4*s+1]) + 6'(magnitude_in[4*s+2]);
      hard_parity[s] <= in_apriori[6*(4*s)+5] ^ in_apriori[6*(4*s+1)+5] ^ in_apriori[6*(4*s+2)+5] ^ in_apriori[6*(4*s+3)+5];
    end
    hard_syndrome <= hard_index[0] ^ hard_index[1] ^ hard_index[2] ^ hard_index[3];
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      hard_index[s][0] = in_apriori[6*(4*s+1)+5] ^ in_apriori[6*(4*s+3)+5];
      hard_index[s][1] = in_apriori[6*(4*s+2)+5] ^ in_apriori[6*(4*s+3)+5];
    end
  end

  // -------------------------------------------------------------------------
  // Stage 2: branch class metrics
  // -------------------------------------------------------------------------

  logic [6:0] triple      [4][4];
  logic [5:0] odd_metric  [4][4];
  logic [5:0] even_metric [4][4];
  logic [5:0] branch      [4][2][4];
  logic [3:0] hard_parity_2;
  logic [1:0] hard_syndrome_2;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      triple[s][0] = 7'(pair_without_0[s][1]) + 7'(magnitude[1][4*s+1]);
      triple[s][1] = 7'(pair_without_0[s][1]) + 7'(magnitude[1][4*s]);
      triple[s][2] = 7'(pair_with_0[s][1]) + 7'(magnitude[1][4*s+3]);
      triple[s][3] = 7'(pair_with_0[s][1]) + 7'(magnitude[1][4*s+2]);
      for (int k = 0; k < 4; k++) begin
        odd_metric[s][k] = 6'(lesser(8'(magnitude[1][4*s+k]), 8'(triple[s][k])));
      end
      even_metric[s][0] = '0;
      for (int l = 1; l < 4; l++) begin
        even_metric[s][l] = 6'(lesser(8'(pair_with_0[s][l]), 8'(pair_without_0[s][l])));
      end
    end
  end

  always_ff @(posedge path_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 4; l++) begin
        branch[s][0][l] <= hard_parity[s] ? odd_metric[s][l] : even_metric[s][l];
        branch[s][1][l] <= hard_parity[s] ? even_metric[s][l] : odd_metric[s][l];
      end
    end
    hard_parity_2 <= hard_parity;
    hard_syndrome_2 <= hard_syndrome;
  end

  // -------------------------------------------------------------------------
  // Stage 3: metrics of section pairs 0-1 and 2-3
  // -------------------------------------------------------------------------

  // pair_metric[0] covers sections 0 and 1, pair_metric[1] sections 2 and 3.
  // Both are re-indexed by Lh on the way out, so the next stage needs no
  // end-state term.
  logic [7:0] pair_sum    [2][2][4][4];
  logic [6:0] pair_joined [2][2][4];
  logic [6:0] pair_metric [2][2][4];
  logic [5:0] branch_3    [4][2][4];
  logic [3:0] hard_parity_3;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int q = 0; q < 2; q++) begin
        for (int state = 0; state < 4; state++) begin
          for (int l = 0; l < 4; l++) begin
            pair_sum[h][q][state][l] = 8'(branch[2*h][q][state ^ l]) + 8'(branch[2*h+1][q][l]);
          end
          pair_joined[h][q][state] = 7'(lesser(lesser(pair_sum[h][q][state][0], pair_sum[h][q][state][1]),
                                               lesser(pair_sum[h][q][state][2], pair_sum[h][q][state][3])));
        end
      end
    end
  end

  always_ff @(posedge path_clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int q = 0; q < 2; q++) begin
        for (int state = 0; state < 4; state++) begin
          pair_metric[h][q][state] <= pair_joined[h][q][2'(state) ^ hard_syndrome_2];
        end
      end
    end
    branch_3 <= branch;
    hard_parity_3 <= hard_parity_2;
  end

  // -------------------------------------------------------------------------
  // Stage 4: metric of the other three sections
  // -------------------------------------------------------------------------

  // Section s sees the other sections as one pair metric and one branch
  // metric: 0 takes (2-3, 1), 1 takes (2-3, 0), 2 takes (0-1, 3) and 3
  // takes (0-1, 2).
  logic [6:0] outer          [4][2][4];
  logic [5:0] inner          [4][2][4];
  logic [7:0] through_sum    [4][2][4][4];
  logic [7:0] through_joined [4][2][4];
  logic [7:0] through        [4][2][4];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      outer[0][q] = pair_metric[1][q];
      outer[1][q] = pair_metric[1][q];
      outer[2][q] = pair_metric[0][q];
      outer[3][q] = pair_metric[0][q];
      inner[0][q] = branch_3[1][q];
      inner[1][q] = branch_3[0][q];
      inner[2][q] = branch_3[3][q];
      inner[3][q] = branch_3[2][q];
    end
    for (int s = 0; s < 4; s++) begin
      for (int q = 0; q < 2; q++) begin
        for (int l = 0; l < 4; l++) begin
          for (int m = 0; m < 4; m++) begin
            through_sum[s][q][l][m] = 8'(outer[s][q][l ^ m]) + 8'(inner[s][q][m]);
          end
          through_joined[s][q][l] = lesser(lesser(through_sum[s][q][l][0], through_sum[s][q][l][1]),
                                           lesser(through_sum[s][q][l][2], through_sum[s][q][l][3]));
        end
      end
    end
  end

  // Index by the difference class r = q XOR ph(s) on the way out.
  always_ff @(posedge path_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 4; l++) begin
        through[s][0][l] <= through_joined[s][hard_parity_3[s]][l];
        through[s][1][l] <= through_joined[s][!hard_parity_3[s]][l];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stages 3 and 4: subset sums of magnitudes
  // -------------------------------------------------------------------------

  // Sums of a section's low bits (d[1:0]) and high bits (d[3:2]). The empty
  // subset is the constant 0 and has no register.
  logic [5:0] low_sum  [4][1:3];
  logic [5:0] high_sum [4][1:3];
  logic [6:0] subset   [4][1:15];

  always_ff @(posedge path_clk) begin
    for (int s = 0; s < 4; s++) begin
      low_sum[s][1] <= 6'(magnitude[2][4*s]);
      low_sum[s][2] <= 6'(magnitude[2][4*s+1]);
      low_sum[s][3] <= 6'(magnitude[2][4*s]) + 6'(magnitude[2][4*s+1]);
      high_sum[s][1] <= 6'(magnitude[2][4*s+2]);
      high_sum[s][2] <= 6'(magnitude[2][4*s+3]);
      high_sum[s][3] <= 6'(magnitude[2][4*s+2]) + 6'(magnitude[2][4*s+3]);
    end
  end

  always_ff @(posedge path_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int d = 1; d < 16; d++) begin
        if (d[1:0] == 0) begin
          subset[s][d] <= 7'(high_sum[s][d[3:2]]);
        end else if (d[3:2] == 0) begin
          subset[s][d] <= 7'(low_sum[s][d[1:0]]);
        end else begin
          subset[s][d] <= 7'(low_sum[s][d[1:0]]) + 7'(high_sum[s][d[3:2]]);
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stages 5 and 6: per-bit minima
  // -------------------------------------------------------------------------

  // Pattern d of section s costs through[s][parity(d)][l(d)] + subset(d).
  // The 16 costs feed two shared trees: group_high[s][{d3, d2}] is the least
  // over d1 and d0 for bits 3 and 2, group_low[s][{d1, d0}] the least over
  // d3 and d2 for bits 1 and 0.
  logic [7:0] pattern_cost  [4][16];
  logic [7:0] group_high    [4][4];
  logic [7:0] group_low     [4][4];
  logic [7:0] minimum_same  [16];
  logic [7:0] minimum_other [16];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pattern_cost[s][0] = through[s][0][0];
      for (int d = 1; d < 16; d++) begin
        pattern_cost[s][d] = through[s][d[0] ^ d[1] ^ d[2] ^ d[3]][{d[2] ^ d[3], d[1] ^ d[3]}]
                           + 8'(subset[s][d]);
      end
    end
  end

  always_ff @(posedge path_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int g = 0; g < 4; g++) begin
        group_high[s][g] <= lesser(lesser(pattern_cost[s][4*g], pattern_cost[s][4*g+1]),
                                   lesser(pattern_cost[s][4*g+2], pattern_cost[s][4*g+3]));
        group_low[s][g] <= lesser(lesser(pattern_cost[s][g], pattern_cost[s][g+4]),
                                  lesser(pattern_cost[s][g+8], pattern_cost[s][g+12]));
      end
    end
  end

  always_ff @(posedge path_clk) begin
    for (int s = 0; s < 4; s++) begin
      minimum_same[4*s+3] <= lesser(group_high[s][0], group_high[s][1]);
      minimum_other[4*s+3] <= lesser(group_high[s][2], group_high[s][3]);
      minimum_same[4*s+2] <= lesser(group_high[s][0], group_high[s][2]);
      minimum_other[4*s+2] <= lesser(group_high[s][1], group_high[s][3]);
      minimum_same[4*s+1] <= lesser(group_low[s][0], group_low[s][1]);
      minimum_other[4*s+1] <= lesser(group_low[s][2], group_low[s][3]);
      minimum_same[4*s] <= lesser(group_low[s][0], group_low[s][2]);
      minimum_other[4*s] <= lesser(group_low[s][1], group_low[s][3]);
    end
  end

  // -------------------------------------------------------------------------
  // Raw extrinsic
  // -------------------------------------------------------------------------

  // e = M(1) - M(0) - lambda, which is the other-value minimum less the
  // own magnitude less the same-value minimum, negated for a hard 1.
  logic [9:0] difference [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      difference[i] = 10'(minimum_other[i]) - 10'(minimum_same[i]) - 10'(magnitude[STAGES][i]);
      out_extrinsic[8*i +: 8] = hard[STAGES][i] ? 8'(-difference[i]) : difference[i][7:0];
      out_apriori[6*i +: 6] = hard[STAGES][i] ? 6'(-6'(magnitude[STAGES][i])) : 6'(magnitude[STAGES][i]);
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag[STAGES];

endmodule
