// ===========================================================================
// parity_siso.sv
// Min-sum SISO of one single-parity-check row (final revision)
// ===========================================================================

module parity_siso #(
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [95:0]         in_apriori,
  input  logic [15:0]         in_channel_sign,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [127:0]        out_extrinsic,
  output logic [95:0]         out_apriori,
  output logic [15:0]         out_channel_sign
);

  localparam int STAGES = 2;

  typedef struct packed {
    logic [4:0] first;
    logic [4:0] second;
    logic [3:0] place;
  } smallest_t;

  // Merge the two smallest of two groups of size 2^level. On a tie the
  // second equals the first, so the place chosen does not matter.
  function automatic smallest_t merge(input smallest_t low, input smallest_t high, input logic [1:0] level);
    smallest_t result;
    result = '0;
    if (high.first < low.first) begin
      result.first = high.first;
      result.second = (low.first < high.second) ? low.first : high.second;
      result.place = high.place;
      result.place[level] = 1'b1;
    end else begin
      result.first = low.first;
      result.second = (high.first < low.second) ? high.first : low.second;
      result.place = low.place;
    end
    return result;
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
  // Stage 1: magnitudes and groups of four
  // -------------------------------------------------------------------------

  logic [4:0]          magnitude [16];
  smallest_t           pair      [8];
  smallest_t           quad      [4];
  smallest_t           quad_1    [4];
  logic [95:0]         apriori_1;
  logic [15:0]         channel_sign_1;
  logic [TAG_BITS-1:0] tag_1;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      magnitude[i] = in_apriori[6*i+5] ? 5'(-in_apriori[6*i +: 6]) : in_apriori[6*i +: 5];
    end
    for (int j = 0; j < 8; j++) begin
      pair[j] = merge({magnitude[2*j], 5'd31, 4'd0}, {magnitude[2*j+1], 5'd31, 4'd0}, 0);
    end
    for (int j = 0; j < 4; j++) begin
      quad[j] = merge(pair[2*j], pair[2*j+1], 1);
    end
  end

  always_ff @(posedge path_clk) begin
    quad_1 <= quad;
    apriori_1 <= in_apriori;
    channel_sign_1 <= in_channel_sign;
    tag_1 <= in_tag;
  end

  // -------------------------------------------------------------------------
  // Stage 2: smallest two of the row and the parity
  // -------------------------------------------------------------------------

  smallest_t           half [2];
  logic [15:0]         hard_1;
  smallest_t           row_2;
  logic                row_parity_2;
  logic [95:0]         apriori_2;
  logic [15:0]         channel_sign_2;
  logic [TAG_BITS-1:0] tag_2;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      hard_1[i] = apriori_1[6*i+5];
    end
    for (int j = 0; j < 2; j++) begin
      half[j] = merge(quad_1[2*j], quad_1[2*j+1], 2);
    end
  end

  always_ff @(posedge path_clk) begin
    row_2 <= merge(half[0], half[1], 3);
    row_parity_2 <= ^hard_1;
    apriori_2 <= apriori_1;
    channel_sign_2 <= channel_sign_1;
    tag_2 <= tag_1;
  end

  // -------------------------------------------------------------------------
  // Raw extrinsic
  // -------------------------------------------------------------------------

  logic [4:0] others_minimum [16];
  logic       others_parity  [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      others_minimum[i] = (row_2.place == 4'(i)) ? row_2.second : row_2.first;
      others_parity[i] = row_parity_2 ^ apriori_2[6*i+5];
      out_extrinsic[8*i +: 8] = others_parity[i] ? 8'(-8'(others_minimum[i])) : 8'(others_minimum[i]);
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag_2;
  assign out_apriori = apriori_2;
  assign out_channel_sign = channel_sign_2;

endmodule
