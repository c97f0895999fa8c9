// ===========================================================================
// sram_model.sv
// SRAM wrapper with its array cut out
// ===========================================================================

// The read data only reach the input buffer's capture registers, which feed
// no control logic, so the array is cut out and reads return 0.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_data_in,
  input  logic [31:0] a_mask,
  output logic [31:0] a_data_out,

  input  logic        b_enable,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_data_in,
  input  logic [31:0] b_mask,
  output logic [31:0] b_data_out
);

  assign a_data_out = '0;
  assign b_data_out = '0;

endmodule
