# ============================================================================
# counter_final.tcl
# Fill, checks and views of the counter ECO's layout
# ============================================================================

source flow/counter_settings.tcl
source $::env(PNR_POWER_HOOKS)
set_thread_count $drt_thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set pass $::env(COUNTER_PASS)
read_def $flow_dir/9_counter/spliced_$pass.def

set block      [ord::get_db_block]
set output_dir $flow_dir/9_counter
set report_dir $flow_dir/reports

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_sram} -pin_pattern {^VSS!$} -ground
global_connect
check_placement -verbose -report_file_name $report_dir/counter_fill_placement_$pass.rpt

source flow/checks.tcl
check_supply_pins
check_macros

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
set drc_report $report_dir/counter_final_${pass}_drc.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set drc_text [string trim [read $handle]]
close $handle
set drc_count [llength [regexp -all -inline -line {^\s*violation type} $drc_text]]
if {$drc_text ne "" && $drc_count == 0} { set drc_count 1 }
set antennas [check_antennas -report_file $report_dir/counter_final_${pass}_antenna.rpt]
set wiring_faults [count_wiring_faults]
puts "counter_final: $drc_count routing violations, $antennas antenna violations, $wiring_faults wiring faults"

# Pass 1 gives the layout that sign-off extracts for the repair of pass 2,
# whose layout is the revision's
set name [expr {$pass == 1 ? "routed_1" : "6_final"}]
if {$pass == 2} { write_db $flow_dir/9_counter.odb }
write_def     $output_dir/$name.def
write_verilog $output_dir/$name.v
if {$drc_count || $antennas || $wiring_faults} {
  error "counter_final: the layout breaks a rule, see $drc_report"
}
