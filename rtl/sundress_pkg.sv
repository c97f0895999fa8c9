// ============================================================================
// sundress_pkg.sv
// Decoder constants, row tag and bank addressing
// ============================================================================

package sundress_pkg;

  // ------------------------------------------------------------------------
  // Pass types and row tag
  // ------------------------------------------------------------------------

  localparam logic [1:0] AXIS_X = 2'd0;
  localparam logic [1:0] AXIS_Y = 2'd1;
  localparam logic [1:0] AXIS_Z = 2'd2;

  localparam int TAG_BITS = 16;

  // Row tag carried through the SISO
  typedef struct packed {
    logic [3:0] spare;
    logic       last;
    logic [1:0] axis;
    logic       frame;
    logic [7:0] row;
  } row_tag_t;

  // ------------------------------------------------------------------------
  // Bank addressing
  // ------------------------------------------------------------------------

  // Rows are numbered {outer, inner}, so the skew is their sum mod 8
  function automatic logic [2:0] row_rotation(input logic [7:0] row);
    return row[6:4] + row[2:0];
  endfunction

  function automatic logic [8:0] bank_address(input logic [1:0] axis,
                                              input logic [7:0] row,
                                              input logic       half,
                                              input logic [2:0] bank);
    logic [2:0] index;
    index = bank - row_rotation(row);
    case (axis)
      AXIS_Y:  return {row[7:4], half, index, row[3]};
      AXIS_Z:  return {half, index, row[7:4], row[3]};
      default: return {row, half};
    endcase
  endfunction

endpackage
