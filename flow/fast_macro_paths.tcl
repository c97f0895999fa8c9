# ============================================================================
# fast_macro_paths.tcl
# Macro paths of the speed grade at one corner, on sign-off's parasitics
# ============================================================================
# The macro clock advance helps the read path and the macro inputs' hold,
# and costs the capture registers' hold and the setup of the write and
# address paths into the macros. One corner a session (CORNER), because
# several loaded mix their clock latencies.

set corner            $::env(CORNER)
set clock_tree_built  1
set defer_constraints 1
set timing_corners    [list $corner]
source flow/setup.tcl
source flow/clock_measure.tcl

set spef [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_spef -corner $corner $::env(MACRO_SPEF_DIR)/$spef.spef
read_sdc $sdc_file
read_spef -corner $corner $::env(MACRO_SPEF_DIR)/$spef.spef

set macros      [get_cells -hier */u_sram]
set macro_pins  [macro_clock_pins $macro_clock_pins]
set registers   [register_clock_pins clk]
set advance     [expr {[mean [arrivals $registers]] - [mean [arrivals $macro_pins]]}]

proc worst {paths} {
  if {![llength $paths]} { return "none" }
  set path [lindex $paths 0]
  return [format "%8.3f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set report [open $flow_dir/reports/macro_paths_$corner.rpt w]
puts $report "# Macro paths of the speed grade, $corner corner, sign-off's parasitics"
puts $report [format "%-44s %s" "macro clock advance (ns)" [format %.3f $advance]]
puts $report [format "%-44s %s" "read to capture register, setup" \
  [worst [find_timing_paths -from $macros -path_delay max -corner $corner]]]
puts $report [format "%-44s %s" "read to capture register, hold" \
  [worst [find_timing_paths -from $macros -path_delay min -corner $corner]]]
puts $report [format "%-44s %s" "into macro inputs, setup" \
  [worst [find_timing_paths -to [get_pins -of_objects $macros -filter "direction==input"] -path_delay max -corner $corner]]]
puts $report [format "%-44s %s" "into macro inputs, hold" \
  [worst [find_timing_paths -to [get_pins -of_objects $macros -filter "direction==input"] -path_delay min -corner $corner]]]
close $report
puts [exec cat $flow_dir/reports/macro_paths_$corner.rpt]
