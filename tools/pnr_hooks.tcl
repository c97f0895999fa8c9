# ============================================================================
# pnr_hooks.tcl
# Layout steps that use the place-and-route tool's own commands
# ============================================================================

# Extracted wires handed straight to the timer
proc load_extracted_parasitics {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Clock trees with a bound on skew and slew. The tool turns the negative
# latency on the macro clock pins into skew of its own and then drops it.
proc build_clock_trees {cluster_size max_skew max_slew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -max_slew $max_slew \
    -latency_as_skew
}

# Setup, hold and limits repaired on extracted wires, with each round routed
# and extracted again
proc repair_routed_design {setup_margin hold_margin slew_margin cap_margin rules drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args [list -output_drc $drc_report]
}

# Setup and hold repaired on a routed design by sizing and buffering alone,
# so that no other cell moves and the clock trees stay as built
proc repair_eco_timing {setup_margin hold_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence {size buffer} -skip_last_gasp -skip_placing_again
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
}
