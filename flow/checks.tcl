# ============================================================================
# checks.tcl
# Supply and macro checks that stop the flow
# ============================================================================

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$iterm getNet] eq "NULL"} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
    # Only a floorplan that sets macro_rotation to 1 may turn a macro.
    if {[$inst getOrient] ni {R0 MX MY R180} && !([info exists ::macro_rotation] && $::macro_rotation)} {
      error "macro $name is rotated ([$inst getOrient])"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
}
