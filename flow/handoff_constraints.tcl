# ============================================================================
# handoff_constraints.tcl
# Constraints of one mode as the timer reads them
# ============================================================================

set timing_corners {slow fast}
source flow/settings.tcl
set_thread_count $thread_count

set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(HANDOFF_MODE)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $extra_lefs { read_lef $lef }
define_corners {*}$timing_corners
foreach corner $timing_corners {
  read_liberty -corner $corner [dict get $corner_cell_libs $corner]
  read_liberty -corner $corner [dict get $corner_sram_libs $corner]
  foreach lib [extra_sram_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $::env(HANDOFF_LAYOUT)

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# Read in the same order as the views, so that the port budgets take the
# same reference registers.
proc read_handoff_parasitics {} {
  foreach {corner name} $::eco_corner_spefs {
    read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$name.spef
  }
}

read_handoff_parasitics
set ::clock_tree_built 1
# A revision with constraints of its own names their folder
set constraints_dir [expr {[info exists ::env(HANDOFF_CONSTRAINTS)] ? $::env(HANDOFF_CONSTRAINTS) : "constraints"}]
read_sdc $constraints_dir/$mode.sdc
read_handoff_parasitics

write_sdc -no_timestamp $handoff_dir/sdc/$mode.written.sdc
