# ============================================================================
# repair.tcl
# Setup and hold repair on the clock tree at both corners
# ============================================================================

# The port budgets follow the tree's mean arrival once the tree is built.
set clock_tree_built 1
set timing_corners   {slow fast}
source flow/setup.tcl
set_routing_layers -signal $signal_layers

source flow/report.tcl
report_corners repair_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en is freed, so that the shift paths from flop to flop get their
# hold repair too. Their setup is far from binding at the capture period.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $design_margin -cap_margin $design_margin
set_case_analysis 0 [get_ports scan_en]

join_siso_group
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source flow/checks.tcl
check_supply_pins
check_macros
require_constrained repair
save_stage 4_2_repair

report_stage repair
report_corners repair
