// ===========================================================================
// component_siso.sv
// A-priori sums and the two row SISOs (low-power revision)
// ===========================================================================
// As in the speed grade, the output register holds the scaled extrinsic and
// the hard decision of each position (80 bits), which release 1.1 forms from
// its registered extrinsic and a-priori values (224 bits) in the extrinsic
// update's stage. The first pass's channel LLRs, the low four bits of its
// a-priori values, are registered beside them under a gate that opens only
// on first-pass rows.

module component_siso #(
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                in_valid,
  input  logic                in_hamming,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [63:0]         in_channel,
  input  logic [63:0]         in_extrinsic_a,
  input  logic [63:0]         in_extrinsic_b,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [15:0][3:0]    out_scaled,
  output logic [15:0]         out_decision,
  output logic [15:0][3:0]    out_channel,
  output logic [15:0]         out_channel_sign
);

  // Edges from sampling a row to its result on the outputs. The a-priori
  // register and the output register count in both.
  localparam int HAMMING_LATENCY = 7;
  localparam int PARITY_LATENCY  = 3;

  // -------------------------------------------------------------------------
  // A-priori sums
  // -------------------------------------------------------------------------

  logic [95:0]         apriori_sum;
  logic [95:0]         apriori;
  logic [15:0]         channel_sign;
  logic [TAG_BITS-1:0] tag;
  logic                hamming_valid;
  logic                parity_valid;
  logic                apriori_clk;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      apriori_sum[6*i +: 6] = 6'(signed'(in_channel[4*i +: 4]))
                            + 6'(signed'(in_extrinsic_a[4*i +: 4]))
                            + 6'(signed'(in_extrinsic_b[4*i +: 4]));
    end
  end

  clock_gate u_apriori_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gated_clk (apriori_clk)
  );

  // The channel's hard decisions travel with the row for the corrected-bit
  // count of the last pass. Only the parity path carries them on, because
  // that pass is a z pass.
  always_ff @(posedge apriori_clk) begin
    apriori <= apriori_sum;
    for (int i = 0; i < 16; i++) begin
      channel_sign[i] <= in_channel[4*i+3];
    end
    tag <= in_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hamming_valid <= 1'b0;
      parity_valid <= 1'b0;
    end else begin
      hamming_valid <= in_valid & in_hamming;
      parity_valid <= in_valid & ~in_hamming;
    end
  end

  // -------------------------------------------------------------------------
  // Row SISOs
  // -------------------------------------------------------------------------

  logic                hamming_done;
  logic [TAG_BITS-1:0] hamming_tag;
  logic [127:0]        hamming_extrinsic;
  logic [95:0]         hamming_apriori;
  logic                parity_done;
  logic [TAG_BITS-1:0] parity_tag;
  logic [127:0]        parity_extrinsic;
  logic [95:0]         parity_apriori;
  logic [15:0]         parity_channel_sign;

  hamming_siso #(
    .TAG_BITS (TAG_BITS)
  ) u_hamming_siso (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .in_valid      (hamming_valid),
    .in_tag        (tag),
    .in_apriori    (apriori),
    .out_valid     (hamming_done),
    .out_tag       (hamming_tag),
    .out_extrinsic (hamming_extrinsic),
    .out_apriori   (hamming_apriori)
  );

  parity_siso #(
    .TAG_BITS (TAG_BITS)
  ) u_parity_siso (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .in_valid         (parity_valid),
    .in_tag           (tag),
    .in_apriori       (apriori),
    .in_channel_sign  (channel_sign),
    .out_valid        (parity_done),
    .out_tag          (parity_tag),
    .out_extrinsic    (parity_extrinsic),
    .out_apriori      (parity_apriori),
    .out_channel_sign (parity_channel_sign)
  );

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------

  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (hamming_done | parity_done),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  // Scaling by 3/4 with saturation, and the sign of a-priori plus extrinsic,
  // of the row that the output register takes
  logic [127:0]     done_extrinsic;
  logic [95:0]      done_apriori;
  logic [15:0][3:0] done_scaled;
  logic [15:0]      done_decision;

  assign done_extrinsic = hamming_done ? hamming_extrinsic : parity_extrinsic;
  assign done_apriori   = hamming_done ? hamming_apriori : parity_apriori;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      logic signed [7:0] extrinsic;
      logic signed [5:0] row_apriori;
      logic signed [8:0] total;
      logic [7:0]        magnitude;
      logic [9:0]        product;
      logic [2:0]        level;

      extrinsic   = done_extrinsic[8 * position +: 8];
      row_apriori = done_apriori[6 * position +: 6];

      magnitude = extrinsic[7] ? 8'(-extrinsic) : 8'(extrinsic);
      product   = (10'(magnitude) * 10'd3 + 10'd2) >> 2;
      level     = product > 10'd7 ? 3'd7 : product[2:0];
      done_scaled[position] = extrinsic[7] ? 4'(-{1'b0, level}) : {1'b0, level};

      total = 9'(row_apriori) + 9'(extrinsic);
      done_decision[position] = total[8];
    end
  end

  always_ff @(posedge output_clk) begin
    out_tag <= hamming_done ? hamming_tag : parity_tag;
    out_scaled <= done_scaled;
    out_decision <= done_decision;
    out_channel_sign <= parity_channel_sign;
  end

  // First-pass rows take the Hamming path, and their tag carries the first
  // pass in spare bit 0
  logic channel_clk;

  clock_gate u_channel_gate (
    .clk       (clk),
    .enable    (hamming_done && hamming_tag[12]),
    .test_mode (test_mode),
    .gated_clk (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    for (int position = 0; position < 16; position++) begin
      out_channel[position] <= done_apriori[6 * position +: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= hamming_done | parity_done;
    end
  end

  // The two paths must never finish in the same cycle.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(hamming_done && parity_done));

endmodule
