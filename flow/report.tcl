# ============================================================================
# report.tcl
# Timing, utilization and region density reports
# ============================================================================

proc report_stage {stage} {
  set base  $::flow_dir/reports/$stage
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Timing
  report_worst_slack -max -digits 3 > $base.summary.rpt
  report_tns -digits 3 >> $base.summary.rpt
  report_worst_slack -min -digits 3 >> $base.summary.rpt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 > $base.worst_paths.rpt
  report_checks -path_delay max -from [get_cells */u_sram] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap} -digits 3 > $base.macro_read.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical.rpt

  # Utilization
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  # SISO region density
  # over all of the region's boxes
  set region [$block findRegion siso_region]
  set boxes [$region getBoundaries]
  set region_cells 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    foreach box $boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set region_cells [expr {$region_cells + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
        break
      }
    }
  }
  set region_area 0.0
  foreach box $boxes {
    set region_area [expr {$region_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }

  set handle [open $base.summary.rpt a]
  puts $handle [format "instances            %d" [llength [$block getInsts]]]
  puts $handle [format "cell_area_um2        %.0f" $cell_area]
  puts $handle [format "utilization_pct      %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  puts $handle [format "siso_region_um2      %.0f" $region_area]
  puts $handle [format "siso_density_pct     %.1f" [expr {100.0 * $region_cells / $region_area}]]
  close $handle
}

# Setup and hold by corner, with the worst path of each
proc report_corners {stage} {
  set base $::flow_dir/reports/$stage
  set corners [expr {[info exists ::timing_corners] ? $::timing_corners : {default}}]
  set handle [open $base.corners.rpt w]
  puts $handle [format "%-8s %10s %10s %10s %10s" corner wns_ns tns_ns hold_ns hold_tns_ns]
  foreach corner $corners {
    set option [expr {$corner eq "default" ? {} : [list -corner $corner]}]
    puts $handle [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
      [worst_slack -max {*}$option] [total_negative_slack -max {*}$option] \
      [worst_slack -min {*}$option] [total_negative_slack -min {*}$option]]
  }
  close $handle
  puts [exec cat $base.corners.rpt]
  foreach corner $corners {
    set option [expr {$corner eq "default" ? {} : [list -corner $corner]}]
    report_checks -path_delay max {*}$option -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 3 > $base.$corner.setup.rpt
    report_checks -path_delay min {*}$option -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 3 > $base.$corner.hold.rpt
  }
}
