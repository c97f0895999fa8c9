# ============================================================================
# place.tcl
# Timing-driven placement, repair and legalization
# ============================================================================

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
set_thread_count $dpl_thread_count
detailed_placement
set_thread_count $thread_count
check_placement

source flow/checks.tcl
check_supply_pins
check_macros

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
require_constrained place
save_stage 3_place
write_verilog $flow_dir/3_place.v

source flow/report.tcl
report_stage place
