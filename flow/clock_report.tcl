# ============================================================================
# clock_report.tcl
# Clock skew, insertion delay and macro advance at one corner
# ============================================================================

# The corner comes from CORNER, one per session, because with several
# loaded a clock's latency mixes them.
set clock_tree_built 1
set routed_input     1
set timing_corners   [list $::env(CORNER)]
source flow/setup.tcl
source flow/clock_measure.tcl

proc spread {values} {
  set average [mean $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + ($value - $average) ** 2}] }
  expr {sqrt($sum / [llength $values])}
}

# Registers that a port path starts or ends at
proc port_register_pins {clock} {
  set inputs  [get_ports {llr_in_* ring_in_* scan_in*}]
  set outputs [get_ports {llr_in_ready hd_out_* ring_out_* scan_out*}]
  set wanted {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set wanted [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_register_clock] || [get_property [get_cells -of_objects $pin] is_sequential]} {
        dict set wanted [get_full_name [get_cells -of_objects $pin]] 1
        break
      }
    }
  }
  set pins {}
  foreach pin [register_clock_pins $clock] {
    if {[dict exists $wanted [get_full_name [get_cells -of_objects $pin]]]} { lappend pins $pin }
  }
  return $pins
}

set report_file $flow_dir/reports/clock.$::env(CORNER).rpt
set handle [open $report_file w]
puts $handle [format "%-34s %10s" "corner $::env(CORNER)" ns]
foreach clock {clk ring_clk} {
  set period    [get_property [get_clocks $clock] period]
  set registers [arrivals [register_clock_pins $clock]]
  set average   [mean $registers]
  set ports     [arrivals [port_register_pins $clock]]
  set port_skew 0.0
  foreach value $ports { set port_skew [expr {max($port_skew, abs($value - $average))}] }
  puts $handle [format "%-34s %10d" "${clock}_registers" [llength $registers]]
  puts $handle [format "%-34s %10.3f" "${clock}_insertion_mean" $average]
  puts $handle [format "%-34s %10.3f" "${clock}_insertion_min" [tcl::mathfunc::min {*}$registers]]
  puts $handle [format "%-34s %10.3f" "${clock}_insertion_max" [tcl::mathfunc::max {*}$registers]]
  puts $handle [format "%-34s %10.3f" "${clock}_insertion_sigma" [spread $registers]]
  puts $handle [format "%-34s %10d" "${clock}_port_registers" [llength $ports]]
  puts $handle [format "%-34s %10.3f" "${clock}_port_skew" $port_skew]
  puts $handle [format "%-34s %10.3f" "${clock}_port_skew_limit_plain" [expr {max(0.02 * $period, 0.3)}]]
  puts $handle [format "%-34s %10.3f" "${clock}_port_skew_limit_macros" [expr {max(0.03 * $period, 0.5)}]]
  if {$clock eq "clk"} {
    set macros [arrivals [macro_clock_pins $macro_clock_pins]]
    puts $handle [format "%-34s %10.3f" "macro_clock_mean" [mean $macros]]
    puts $handle [format "%-34s %10.3f" "macro_clock_min" [tcl::mathfunc::min {*}$macros]]
    puts $handle [format "%-34s %10.3f" "macro_clock_max" [tcl::mathfunc::max {*}$macros]]
    puts $handle [format "%-34s %10.3f" "macro_clock_advance" [expr {$average - [mean $macros]}]]
  }
}
close $handle
puts [exec cat $report_file]
