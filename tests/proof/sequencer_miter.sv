// ===========================================================================
// sequencer_miter.sv
// Sequencer and input buffer against a mutated sequencer
// ===========================================================================

module sequencer_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        llr_in_valid,
  input  logic        llr_in_first,
  input  logic [31:0] llr_in_data,
  input  logic        write_done
);

  // -------------------------------------------------------------------------
  // Design copy
  // -------------------------------------------------------------------------
  logic        design_pair_start;
  logic        design_pair_dropped;
  logic        design_start_window;
  logic        design_ready;
  logic        design_issue_valid;
  logic        design_issue_first;
  logic        design_issue_last;
  logic [1:0]  design_issue_axis;
  logic [7:0]  design_issue_row;
  logic        design_issue_half;
  logic [31:0] design_frame0_data;
  logic [31:0] design_frame1_data;

  sequencer u_design_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .pair_start   (design_pair_start),
    .start_window (design_start_window),
    .write_done   (write_done),
    .issue_valid  (design_issue_valid),
    .issue_first  (design_issue_first),
    .issue_last   (design_issue_last),
    .issue_axis   (design_issue_axis),
    .issue_row    (design_issue_row),
    .issue_half   (design_issue_half)
  );

  input_buffer u_design_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .llr_in_valid (llr_in_valid),
    .llr_in_first (llr_in_first),
    .llr_in_data  (llr_in_data),
    .llr_in_ready (design_ready),
    .start_window (design_start_window),
    .pair_start   (design_pair_start),
    .pair_dropped (design_pair_dropped),
    .issue_valid  (design_issue_valid),
    .issue_first  (design_issue_first),
    .issue_row    (design_issue_row),
    .issue_half   (design_issue_half),
    .frame0_data  (design_frame0_data),
    .frame1_data  (design_frame1_data)
  );

  // -------------------------------------------------------------------------
  // Mutated copy
  // -------------------------------------------------------------------------
  logic        mutant_pair_start;
  logic        mutant_pair_dropped;
  logic        mutant_start_window;
  logic        mutant_ready;
  logic        mutant_issue_valid;
  logic        mutant_issue_first;
  logic        mutant_issue_last;
  logic [1:0]  mutant_issue_axis;
  logic [7:0]  mutant_issue_row;
  logic        mutant_issue_half;
  logic [31:0] mutant_frame0_data;
  logic [31:0] mutant_frame1_data;

  sequencer_mutant u_mutant_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .pair_start   (mutant_pair_start),
    .start_window (mutant_start_window),
    .write_done   (write_done),
    .issue_valid  (mutant_issue_valid),
    .issue_first  (mutant_issue_first),
    .issue_last   (mutant_issue_last),
    .issue_axis   (mutant_issue_axis),
    .issue_row    (mutant_issue_row),
    .issue_half   (mutant_issue_half)
  );

  input_buffer u_mutant_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .llr_in_valid (llr_in_valid),
    .llr_in_first (llr_in_first),
    .llr_in_data  (llr_in_data),
    .llr_in_ready (mutant_ready),
    .start_window (mutant_start_window),
    .pair_start   (mutant_pair_start),
    .pair_dropped (mutant_pair_dropped),
    .issue_valid  (mutant_issue_valid),
    .issue_first  (mutant_issue_first),
    .issue_row    (mutant_issue_row),
    .issue_half   (mutant_issue_half),
    .frame0_data  (mutant_frame0_data),
    .frame1_data  (mutant_frame1_data)
  );

  // -------------------------------------------------------------------------
  // Start in reset
  // -------------------------------------------------------------------------
  logic started = 1'b0;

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
  logic [81:0] design_out;
  logic [81:0] mutant_out;

  assign design_out = {design_issue_valid, design_issue_first, design_issue_last, design_issue_axis,
                       design_issue_row, design_issue_half, design_start_window, design_pair_start,
                       design_pair_dropped, design_ready, design_frame0_data, design_frame1_data};
  assign mutant_out = {mutant_issue_valid, mutant_issue_first, mutant_issue_last, mutant_issue_axis,
                       mutant_issue_row, mutant_issue_half, mutant_start_window, mutant_pair_start,
                       mutant_pair_dropped, mutant_ready, mutant_frame0_data, mutant_frame1_data};

  always_comb begin
    assert (design_out == mutant_out);
  end

endmodule
