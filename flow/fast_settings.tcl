# ============================================================================
# fast_settings.tcl
# Layout settings of the 125 MHz speed grade (REVISION=fast)
# ============================================================================
# The grade starts from the shared settings and changes only what is named
# here, so that the released revisions' settings stay as they were built.

source flow/settings.tcl

set sdc_file constraints/fast/func.sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Macro clock advance planned for the grade: about 0.9 ns at the slow
# corner, against release 1.0's 0.65. The tree builder overshoots what it is
# asked by about 0.25 ns at the slow corner.
set macro_clock_advance  0.65
# Advance modelled on the macro clock pins in the placed design's reports,
# where the clocks are still ideal
set placed_macro_advance 0.90

# ----------------------------------------------------------------------------
# Wire estimates and repair on the global routes
# ----------------------------------------------------------------------------
# Estimates fitted to sign-off's extraction (fast_wire_rc.tcl), and a setup
# and hold repair on the global routes, the first stage whose wires read
# like sign-off's.
set wire_rc_fit          flow/fast_wire_rc.tcl
set groute_repair        1
set groute_setup_margin  0.10

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Sign-off holds clock-pin slews to 150 ps at the typical corner. Leaves of
# the SISO's gated trees read 154 ps there and 0.215 ns at the slow corner
# (run 13), so clock drivers whose pins exceed 0.19 ns at the slow corner on
# sign-off's parasitics take the next larger size.
set eco_clock_slew_max   0.19
