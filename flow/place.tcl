# ============================================================================
# place.tcl
# Repair and legalization of the stitched placement
# ============================================================================

source flow/setup.tcl
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own. scan_en and test_mode
# are freed for the repair alone, because a constant net gets no buffers and
# scan_en has one load on every flop.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $design_margin -cap_margin $design_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
join_siso_group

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
