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
set new_cells [lmap inst [$block getInsts] { expr {[string match counter_* [$inst getName]] ? $inst : [continue]} }]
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
