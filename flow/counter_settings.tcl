# ============================================================================
# counter_settings.tcl
# ECO settings of the counter revision (REVISION=counter)
# ============================================================================
# Release 1.3's settings stand as built; the ECO adds only its own.

source flow/lowpower_settings.tcl

# ----------------------------------------------------------------------------
# Timing repair of the change
# ----------------------------------------------------------------------------
# The repair sees placement estimates of every net, and legalization moves
# its buffers a little, so it aims past sign-off's need.
set counter_slew_margin  10
set counter_cap_margin   10
set counter_setup_margin 0.5
set counter_hold_margin  0.15

# ----------------------------------------------------------------------------
# Routing of the change
# ----------------------------------------------------------------------------
set counter_route_iterations 30

# ----------------------------------------------------------------------------
# Repair on sign-off's parasitics
# ----------------------------------------------------------------------------
# The nets that this repair touches are routed again, which cost up to
# 0.23 ns against its own reading at a margin of 0.15 ns (run 29).
set counter_routed_setup_margin 0.30
set counter_routed_hold_margin  0.08
