// ============================================================================
// ring_answer_mask.sv
// Ring output with the changed answers masked
// ============================================================================

module ring_answer_mask (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic [31:0] ring_out_data,
  output logic [31:0] ring_out_compared
);

  localparam logic [3:0] NODE_ID = 4'h6;

  logic changed_answer;
  logic changed_answer_q;

  // Requests that node 6 answers at IDENT (0x00) or CORRECTED_BITS_HI (0x12)
  assign changed_answer = ring_rst_n & ring_in_valid & ~ring_in_data[27] & (ring_in_data[31:28] == NODE_ID)
                        & (ring_in_data[23:16] == 8'h00 || ring_in_data[23:16] == 8'h12);

  always_ff @(posedge ring_clk) begin
    changed_answer_q <= changed_answer;
  end

  // Only the data field of such an answer may differ
  assign ring_out_compared = {ring_out_data[31:16], changed_answer_q ? 16'h0000 : ring_out_data[15:0]};

endmodule
