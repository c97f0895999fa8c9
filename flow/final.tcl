# ============================================================================
# final.tcl
# Fill cells, final database, DEF and netlist
# ============================================================================

set clock_tree_built 1
set routed_input     1
set timing_corners   {slow fast}
source flow/setup.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill cells alone: the kit's decap cells break the Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement

source flow/checks.tcl
check_supply_pins
check_macros

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
require_constrained final
save_stage 6_final
write_verilog $flow_dir/6_final.v
write_verilog -include_pwr_gnd $flow_dir/6_final_pg.v

drt::check_drc -output_file $flow_dir/reports/final.drc.rpt
set antennas [check_antennas -report_file $flow_dir/reports/final.antenna.rpt]
puts "final: $antennas antenna violations"
