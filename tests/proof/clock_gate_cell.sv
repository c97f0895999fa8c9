// ===========================================================================
// clock_gate_cell.sv
// Clock-gate cell of the kit, as a black box
// ===========================================================================

(* blackbox *)
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
endmodule
