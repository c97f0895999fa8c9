# ============================================================================
# pnr_metal_hooks.tcl
# Place-and-route tool commands of the metal ECO
# ============================================================================

# Kept apart from pnr_hooks.tcl, whose content stamps every stage of release
# 1.0, the start of the metal ECO.

# Keeps the design as it stands, or goes back to the kept state
proc keep_design_state {name} {
  save_snapshot $name
}

proc restore_design_state {name} {
  restore_snapshot $name
}

# Routes the given nets on the given layers alone, with antennas cured by
# metal bridges and never by a cell, and no repeater for timing
proc route_change_nets {nets layers iterations report} {
  set_net_routing -layers $layers $nets
  global_route -allow_congestion
  detailed_route -no_timing -bridge_antennas -droute_end_iter $iterations -output_drc $report
}

# Writes the rule violations of the routed design to a report, routing nothing
proc report_route_violations {report} {
  detailed_route -check_only -output_drc $report
}

