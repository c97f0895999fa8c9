// ============================================================================
// sequencer.sv
// Pass, row and half counters with the start window
// ============================================================================

module sequencer
  import sundress_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       pair_start,
  output logic       start_window,
  input  logic       write_done,

  output logic       issue_valid,
  output logic       issue_first,
  output logic       issue_last,
  output logic [1:0] issue_axis,
  output logic [7:0] issue_row,
  output logic       issue_half
);

  localparam int LAST_PASS = 11;

  logic       valid_q;
  logic       waiting_q;
  logic [3:0] pass_q;
  logic [1:0] axis_q;
  logic [8:0] index_q;

  logic       pass_end;
  logic       pair_end;
  logic       idle;
  logic [1:0] next_axis;

  assign pass_end  = valid_q && index_q == 9'd511;
  assign pair_end  = pass_end && pass_q == 4'(LAST_PASS);
  assign idle      = !valid_q && !waiting_q;
  assign next_axis = axis_q == AXIS_Z ? AXIS_X : axis_q + 2'd1;

  // A start seen two cycles from now is served when the decoder is idle or
  // within the last three reads of the last pass.
  assign start_window = idle || (valid_q && pass_q == 4'(LAST_PASS) && index_q >= 9'd509);

  // ------------------------------------------------------------------------
  // Pass and row counters
  // ------------------------------------------------------------------------

  // A pass waits for the previous pass's last write-back, which write_done
  // announces one cycle before the bank samples it.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q      <= 1'b0;
      waiting_q    <= 1'b0;
      pass_q       <= '0;
      axis_q       <= AXIS_X;
      index_q      <= '0;
    end else if (pair_start && (idle || pair_end)) begin
      valid_q      <= 1'b1;
      waiting_q    <= 1'b0;
      pass_q       <= '0;
      axis_q       <= AXIS_X;
      index_q      <= '0;
    end else if (pair_end) begin
      valid_q      <= 1'b0;
    end else if (pass_end) begin
      valid_q      <= 1'b0;
      waiting_q    <= 1'b1;
      pass_q       <= pass_q + 4'd1;
      axis_q       <= next_axis;
      index_q      <= '0;
    end else if (valid_q) begin
      index_q      <= index_q + 9'd1;
    end else if (waiting_q && write_done) begin
      valid_q      <= 1'b1;
      waiting_q    <= 1'b0;
    end
  end

  assign issue_valid = valid_q;
  assign issue_first = pass_q == 4'd0;
  assign issue_last  = pass_q == 4'(LAST_PASS);
  assign issue_axis  = axis_q;
  assign issue_row   = index_q[8:1];
  assign issue_half  = index_q[0];

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      start_outside_window: assert (!pair_start || idle || pair_end);
    end
  end

endmodule
