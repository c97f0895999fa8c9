# ============================================================================
# spares.tcl
# Spare cells for metal-only changes
# ============================================================================

# Sourced by the stitch stage once the chains are built, so that no spare
# flop joins a chain. Every input is tied low, the spare flops' clocks too,
# so that they are no sinks of the clock tree. Each group stands on a point of a grid over the core,
# in the SISO region or a channel, and the next legalization moves it onto
# free sites.
set spare_masters {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_mux2_2 sg13g2_dfrbpq_2}
set spare_tie     sg13g2_tielo

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Grid points off the macros, their halos and the edge channels
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set margin [expr {round(15.0 * $dbu)}]
set points {}
for {set row 0} {$row < $spare_grid_rows} {incr row} {
  for {set column 0} {$column < $spare_grid_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($spare_grid_columns))}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / double($spare_grid_rows))}]
    set free 1
    foreach box $keep_out {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
        set free 0
        break
      }
    }
    if {$free} { lappend points [list $x $y] }
  }
}
if {[llength $points] < $spare_groups} {
  error "spares: only [llength $points] free grid points for $spare_groups groups"
}

# Groups, spread evenly over the free points
set step [expr {[llength $points] / double($spare_groups)}]
set siso_group [$block findGroup siso_group]
set siso_boxes {}
foreach box [[$block findRegion siso_region] getBoundaries] {
  lappend siso_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_count 0
for {set group 0} {$group < $spare_groups} {incr group} {
  lassign [lindex $points [expr {int($group * $step)}]] x y
  # Groups in the SISO region join its group, or legalization moves them out
  set in_region 0
  foreach box $siso_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set in_region 1 }
  }
  set tie_net [odb::dbNet_create $block spare_tie_$group]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
  [$tie findITerm L_LO] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  if {$in_region} { $siso_group addInst $tie }
  set offset [[$tie getMaster] getWidth]
  set index 0
  foreach master_name $spare_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    if {$in_region} { $siso_group addInst $inst }
    set offset [expr {$offset + [$master getWidth]}]
    incr index
    incr spare_count
  }
}
global_connect

# Repairs must leave the gates as they are. The flops stay free, because the
# tree builder stops on a flop that it may not touch.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_df* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "spares: $spare_groups groups, $spare_count cells, [llength $points] free grid points, [llength [lsearch -all [lmap inst [$siso_group getInsts] {string match spare_* [$inst getName]}] 1]] cells in the SISO region"
