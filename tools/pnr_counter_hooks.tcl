# ============================================================================
# pnr_counter_hooks.tcl
# Place-and-route tool commands of the counter ECO
# ============================================================================

# Kept apart from the other hooks, whose content stamps the stages of the
# released layouts.

# Setup and hold of the change repaired by sizing and buffering alone: no
# cell moves and nothing is placed again, so that every cell of the start
# keeps its place. With footprint set, a cell only takes sizes of its own
# width.
proc repair_change_timing {setup_margin hold_margin footprint} {
  set same [expr {$footprint ? {-match_cell_footprint} : {}}]
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_cell_moves -skip_placing_again {*}$same
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again {*}$same
}
