# ============================================================================
# pnr_power_hooks.tcl
# Place-and-route tool commands of the power recovery
# ============================================================================

# Kept apart from pnr_hooks.tcl, whose content stamps every stage of release
# 1.0.

# Edits that can be taken back with their wiring, parasitics and constraints
proc open_edit_trial {} {
  begin_trial
}

proc close_edit_trial {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Opens, dead ends and rings left in the wiring
proc count_wiring_faults {} {
  return [check_wiring]
}
