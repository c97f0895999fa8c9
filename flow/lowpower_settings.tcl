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
# The macro clock advance stays at release 1.0's 0.35 ns. Raised to 0.42 it
# took the hold delay cells from 634 to 432 in one layout, but it put the
# port registers' clock skew over sign-off's 0.5 ns in two layouts of three;
# 0.50 missed setup on the first pass's channel write path, and 0.65 put
# over 1,100 delay cells on the read capture (run 22).
set macro_clock_advance  0.35
# A slew aim of 0.15 ns in place of 0.10 took the clock buffers from 7.3 to
# 6.3 mW, with register clock pins still under 0.2 ns at the slow corner.
set cts_max_slew         0.15

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Sign-off holds clock-pin slews to 150 ps at the typical corner, and leaves
# of the Hamming SISO's gated tree read up to 166 ps there (run 22), so
# clock drivers whose pins exceed 0.19 ns at the slow corner on sign-off's
# parasitics take the next larger size, as in the speed grade.
set eco_clock_slew_max   0.19

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------
# The core reset gets a tree of its own after placement (reset_tree.tcl):
# clusters of at most eight pins, within the library's fanout limit, and of
# at most 150, 400 and 1,000 um of half-perimeter at the first three levels.
# Later slew repair strung the nets of a tree without these limits through
# up to 25 buffers again, so the tree is left as built.
set reset_tree_source     {u_core_reset_sync/stable$_DFF_P_}
set reset_tree_bypass_cells {sg13g2_mux2_1 sg13g2_mux2_2}
set reset_tree_cell       sg13g2_buf_8
set reset_tree_fanout     8
set reset_tree_span       {150 400 1000}
set reset_tree_min_sinks  200

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------
# Paths through a changed net keep these margins on sign-off's parasitics
# and the estimates of the changed nets. Placement estimates of the changed
# nets read 0.1 to 0.4 ns short of sign-off on the longest of them.
set power_setup_margin    0.25
set power_hold_margin     0.04
# Slew and load margins of the limit repair, in percent, as in the ECO
set power_slew_margin     10
set power_cap_margin      10
# Limits on each changed net, in pF and ns, under the library's 0.3 pF and
# 2.507 ns. The fitted wire values read sign-off's load and slew at the
# median and up to 1.45 times lower at the 90th percentile.
set power_wire_rc_fit         flow/fast_wire_rc.tcl
set power_net_max_capacitance 0.20
set power_net_max_transition  1.60
set power_recover_percent 100
# Buffers tried for removal at once; a batch that misses is halved.
set power_buffer_batch    32
