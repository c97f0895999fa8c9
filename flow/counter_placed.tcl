# ============================================================================
# counter_placed.tcl
# Checks and timing of the counter ECO's placement
# ============================================================================

source flow/counter_settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
read_def $flow_dir/9_counter/placed.def

set block      [ord::get_db_block]
set report_dir $flow_dir/reports
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name $report_dir/counter_placement.rpt
set new_cells {}
set handle [open $flow_dir/9_counter/new_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] { lappend new_cells [$block findInst $name] }
close $handle
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} &&
        ([$iterm isInputSignal] || [[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo})} {
      if {[regexp {^spare_} [$inst getName]]} continue
      error "counter_placed: [$inst getName] [[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_verilog $flow_dir/9_counter/placed.v

# ----------------------------------------------------------------------------
# Timing of the change
# ----------------------------------------------------------------------------
# Every net is estimated from placement, the held ones too
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set changed [get_cells -quiet [lmap inst $new_cells { $inst getName }]]
foreach delay {max min} {
  report_checks -path_delay $delay -through $changed -group_path_count 20 -format end \
    > $report_dir/counter_placed_$delay.rpt
  report_checks -path_delay $delay -through $changed -fields {fanout cap slew} -digits 3 \
    >> $report_dir/counter_placed_$delay.rpt
}
puts "counter_placed: [llength $new_cells] new cells"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Power of the change before routing
# ----------------------------------------------------------------------------
# The new cells' share of the workload power, read on placement estimates at
# the slow corner with every input toggling in one cycle of ten. It gives
# the size of the addition against the corrected figure's margin before the
# change is routed; the judged figure is sign-off's on the routed layout.
set_power_activity -input -activity 0.1
set cells [get_cells [lmap inst $new_cells { $inst getName }]]
report_power -instances $cells -digits 6 > $report_dir/counter_placed_power.rpt
set new_power 0.0
set handle [open $report_dir/counter_placed_power.rpt]
foreach line [split [read $handle] "\n"] {
  # Internal, switching, leakage and total in W, then the instance
  if {[regexp {^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+\S} $line -> internal switching leakage total]} {
    set new_power [expr {$new_power + $total}]
  }
}
close $handle
puts [format "counter_placed: %d new cells draw %.4f mW on placement estimates" [llength $new_cells] [expr {$new_power * 1e3}]]
