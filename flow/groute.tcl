# ============================================================================
# groute.tcl
# Global route, overflow and congestion
# ============================================================================

set clock_tree_built 1
set timing_corners   {slow fast}
source flow/setup.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $grt_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Congestion is reported, not repaired here, so the run ends with its figures.
global_route -allow_congestion -congestion_iterations $grt_iterations -congestion_report_file $flow_dir/reports/groute.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

# A revision may repair timing on the global routes, where wires are known
# by layer and via, and route the changed nets again.
if {[info exists groute_repair] && $groute_repair} {
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  repair_timing -setup -setup_margin $groute_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  join_siso_group
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $flow_dir/reports/groute_repair.congestion.rpt
  estimate_parasitics -global_routing
}
require_constrained groute
save_stage 5_1_groute

source flow/report.tcl
report_stage groute
report_corners groute
