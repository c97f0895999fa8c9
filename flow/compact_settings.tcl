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
set facing_channel   100.0
set frame_pin_keep   60.0
set siso_region_density 0.72

# Metal5 straps over the frame RAMs
set frame_m5_pitch   40.0
