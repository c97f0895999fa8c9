# ============================================================================
# compact_frame_paths.tcl
# Frame RAM paths of a stage's database
# ============================================================================
# The frame RAMs' read paths, the setup and hold of their inputs, and the
# hold cells on their inputs, at both corners

set clock_tree_built 1
set timing_corners   {slow fast}
source flow/setup.tcl
set_propagated_clock [all_clocks]

set frames [get_cells {u_input_buffer/u_llr_ram_*/u_sram}]
set report $flow_dir/reports/[file rootname [file tail $::env(STAGE_INPUT)]].frame_paths.rpt
set handle [open $report w]
foreach corner {slow fast} {
  puts $handle "# $corner corner"
  puts $handle [format "%-28s %9s" path slack]
  set read  [get_property [lindex [find_timing_paths -from $frames -path_delay max -corner $corner] 0] slack]
  set setup [get_property [lindex [find_timing_paths -to $frames -path_delay max -corner $corner] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -to $frames -path_delay min -corner $corner] 0] slack]
  puts $handle [format "%-28s %9.3f" "read (from the macros)" $read]
  puts $handle [format "%-28s %9.3f" "input setup" $setup]
  puts $handle [format "%-28s %9.3f" "input hold" $hold]
}
close $handle
puts [exec cat $report]
report_checks -path_delay max -from $frames -corner slow -fields {slew cap} -digits 3
report_checks -path_delay min -to $frames -corner fast -fields {slew cap} -digits 3
