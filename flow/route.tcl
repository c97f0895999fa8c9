# ============================================================================
# route.tcl
# Detailed route and antenna repair
# ============================================================================

set clock_tree_built 1
set timing_corners   {slow fast}
source flow/setup.tcl
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_thread_count $drt_thread_count
detailed_route -output_drc $flow_dir/reports/route.drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Each round of repair is followed by another route of the touched nets.
set antennas [check_antennas -report_file $flow_dir/reports/route.antenna.rpt]
puts "route: $antennas antenna violations after the first route"
for {set round 0} {$antennas > 0 && $round < $antenna_rounds} {incr round} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  detailed_placement
  detailed_route -output_drc $flow_dir/reports/route.drc.rpt -verbose 1
  set antennas [check_antennas -report_file $flow_dir/reports/route.antenna.rpt]
  puts "route: $antennas antenna violations after repair round [expr {$round + 1}]"
}

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source flow/checks.tcl
check_supply_pins
check_macros
save_stage 5_2_route

# Extraction drops the router's patches, so it follows the saved stage.
load_extracted_parasitics $extraction_rules
require_constrained route
source flow/report.tcl
report_corners route
