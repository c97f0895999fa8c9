# ============================================================================
# lowpower_settings.tcl
# Layout settings of the low-power revision (REVISION=lowpower)
# ============================================================================
# The revision starts from the shared settings and changes only what is
# named here, so that the released revisions' settings stay as they were
# built.

source flow/settings.tcl

set sdc_file constraints/lowpower/func.sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Release 1.0 asked 0.35 ns of macro clock advance. 0.42 took the hold delay
# cells from 634 to 432 (0.31 to 0.19 mW); 0.50 missed setup on the first
# pass's channel write path, and 0.65 put over 1,100 delay cells on the read
# capture (run 22).
set macro_clock_advance  0.42
# A slew aim of 0.15 ns in place of 0.10 took the clock buffers from 7.3 to
# 6.3 mW, with register clock pins still under 0.2 ns at the slow corner.
set cts_max_slew         0.15

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------
# The core reset gets a tree of its own after placement (reset_tree.tcl):
# clusters of at most eight pins, within the library's fanout limit.
set reset_tree_source     {u_core_reset_sync/stable$_DFF_P_}
set reset_tree_bypass_cells {sg13g2_mux2_1 sg13g2_mux2_2}
set reset_tree_cell       sg13g2_buf_4
set reset_tree_fanout     8
set reset_tree_min_sinks  200

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------
# Timed on sign-off's parasitics as the ECO is, so the margins only cover
# the changed nets, which are estimated until the next extraction. Slew and
# load limits keep the ECO's 10% in hand.
set power_setup_margin    0.10
set power_hold_margin     0.04
set power_slew_margin     10
set power_cap_margin      10
set power_recover_percent 100
# Buffers tried for removal at once; a batch that misses a floor is halved.
set power_buffer_batch    32
