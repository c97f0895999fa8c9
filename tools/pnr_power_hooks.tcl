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

# Placement estimates for the given nets alone, in place of the parasitics
# that sign-off's SPEF gave them before they changed. The tool brings the
# parasitics of edited nets up to date at the next timing update, over any
# estimate made before it, so timing is updated first.
proc estimate_net_parasitics {nets} {
  sta::find_timing_cmd 0
  foreach net $nets { est::estimate_parasitic_net $net }
}

# Nets with an open, a dead end or a ring, read from the wiring check's list
proc wiring_fault_nets {} {
  redirect_string_begin
  check_wiring -verbose
  set text [redirect_string_end]
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^[A-Z][a-z ]*\s(\S+)\s+\S+\s+\(} $line -> name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend nets $net }
  }
  return [lsort -unique $nets]
}
