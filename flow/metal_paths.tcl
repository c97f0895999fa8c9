# ============================================================================
# metal_paths.tcl
# Slack of the metal change's own paths at one corner
# ============================================================================

# One corner a session, on sign-off's parasitics of the metal layout
set corner            $::env(CORNER)
set clock_tree_built  1
set defer_constraints 1
set timing_corners    [list $corner]
source flow/setup.tcl

set spef [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_spef -corner $corner $::env(METAL_SPEF_DIR)/$spef.spef
read_sdc $sdc_file
read_spef -corner $corner $::env(METAL_SPEF_DIR)/$spef.spef

# ----------------------------------------------------------------------------
# Paths through each gate of the change
# ----------------------------------------------------------------------------
source eco/metal_change.tcl
set file [open $flow_dir/7_eco/change.txt]
set spares [dict create]
foreach line [split [read $file] "\n"] {
  if {[string match "# net*" $line]} break
  if {[string match "#*" $line] || $line eq ""} continue
  dict set spares [lindex $line 0] [lindex $line 2]
}
close $file

set report [open $flow_dir/reports/metal_paths_$corner.rpt w]
puts $report [format "# %-12s %-12s %10s %10s  %s" gate spare setup_ns hold_ns "worst setup endpoint"]
foreach gate $metal_gates {
  lassign $gate name type
  set pin [dict get $spares $name]/[expr {$type eq "mux2" ? "X" : "Y"}]
  set late  [find_timing_paths -through [get_pins $pin] -path_delay max -corner $corner]
  set early [find_timing_paths -through [get_pins $pin] -path_delay min -corner $corner]
  set setup none
  set hold  none
  set end   -
  if {[llength $late]} {
    set setup [format %.3f [get_property [lindex $late 0] slack]]
    set end   [get_full_name [get_property [lindex $late 0] endpoint]]
  }
  if {[llength $early]} { set hold [format %.3f [get_property [lindex $early 0] slack]] }
  puts $report [format "  %-12s %-12s %10s %10s  %s" $name [dict get $spares $name] $setup $hold $end]
}
close $report
report_checks -through [get_pins [dict get $spares sat_gate]/X] -path_delay max -corner $corner -digits 3 \
  > $flow_dir/reports/metal_gate_path_$corner.rpt
