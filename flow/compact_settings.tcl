# ============================================================================
# compact_settings.tcl
# Flow settings of the compact derivative
# ============================================================================

source flow/lowpower_settings.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Release 1.4's core width, and the height from the start utilization
set core_frozen      {}
set core_fixed_width 2143.20
set base_utilization 0.48

set frame_master     RM_IHPSG13_1P_256x64_c2_bm_bist
set compact_arrangement backtoback
if {[info exists ::env(COMPACT_ARRANGEMENT)] && $::env(COMPACT_ARRANGEMENT) ne ""} {
  set compact_arrangement $::env(COMPACT_ARRANGEMENT)
}
# The crossbar's and cube store's nets between the north and south channels
# pass the frame RAMs on the west, 70 um from the edge. The SISO region's
# boxes beside the frame RAMs keep 60 um from a pin edge and a 100 um
# corridor along the banks' pin strip, through which the crossbar reaches
# the SISO (run 35).
set facing_channel   100.0
set edge_channel_west 70.0
set frame_pin_keep   60.0
set siso_corridor    100.0
set siso_region_density 0.72

# A trial of the floorplan names the values that it changes in
# COMPACT_TRIAL_SETTINGS, as name value pairs
if {[info exists ::env(COMPACT_TRIAL_SETTINGS)]} {
  foreach {name value} $::env(COMPACT_TRIAL_SETTINGS) { set $name $value }
}

# Metal5 straps over the frame RAMs
set frame_m5_pitch   40.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The frame RAMs' clock-to-output is 1.41 ns shorter than the banks', so
# their reads need no advance. Their inputs' hold does: without one, their
# 64-bit data inputs took 136 delay cells (run 37), so they take the banks'
# advance, which their inputs' setup slack of over 3 ns allows.
set frame_clock_advance 0.35
