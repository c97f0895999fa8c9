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
require_constrained groute
save_stage 5_1_groute

source flow/report.tcl
report_stage groute
report_corners groute
