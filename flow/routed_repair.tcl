# ============================================================================
# routed_repair.tcl
# Setup and hold repair on extracted wires
# ============================================================================

set clock_tree_built 1
set routed_input     1
set timing_corners   {slow fast}
source flow/setup.tcl
set_routing_layers -signal $signal_layers

source flow/report.tcl
report_corners routed_repair_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold was repaired on estimated wires, which extraction reads some tens of
# picoseconds apart at the fast corner. Long detours round the macros come
# out a few percent heavier in sign-off's extraction than here, so this
# stage holds every net to tighter limits than the library's.
set_max_capacitance $routed_max_capacitance [current_design]
set_max_transition  $routed_max_transition  [current_design]

# scan_en is freed, as in the placed repair, so that the shift paths from
# flop to flop keep their hold margin too.
unset_case_analysis [get_ports scan_en]
set_thread_count $drt_thread_count
repair_routed_design $routed_setup_margin $routed_hold_margin $design_margin $design_margin $extraction_rules \
  $flow_dir/reports/routed_repair.drc.rpt
set_thread_count $thread_count
set_case_analysis 0 [get_ports scan_en]
set antennas [check_antennas -report_file $flow_dir/reports/routed_repair.antenna.rpt]
puts "routed_repair: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source flow/checks.tcl
check_supply_pins
check_macros
save_stage 5_3_routed_repair

load_extracted_parasitics $extraction_rules
require_constrained routed_repair
report_corners routed_repair
