# ============================================================================
# counter_eco.tcl
# Counter revision's patch and timing repair
# ============================================================================
# Round 1 applies the patch to release 1.3's routed layout and repairs the
# change; round 2 repairs again on the first round's legal placement.

source flow/counter_settings.tcl
source $::env(PNR_COUNTER_HOOKS)
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
set round $::env(COUNTER_ROUND)
read_def [expr {$round == 1 ? $::env(COUNTER_START) : $::env(COUNTER_INPUT)}]

set block      [ord::get_db_block]
set db         [ord::get_db]
set output_dir $flow_dir/9_counter
set report_dir $flow_dir/reports
file mkdir $output_dir $report_dir

# ----------------------------------------------------------------------------
# Edits of the patch
# ----------------------------------------------------------------------------
if {$round == 1} {
  source flow/counter_patch_apply.tcl
} else {
  set new_cells {}
  set handle [open $output_dir/new_cells.txt]
  foreach name [split [string trim [read $handle]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "counter_eco: no new cell $name" }
    lappend new_cells $inst
  }
  close $handle
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Timing repair of the change
# ----------------------------------------------------------------------------
# Only the new cells and the data nets of the change may be sized or
# buffered. Every cell of release 1.3 is fixed and untouchable, and so are
# the nets that keep their wiring and the clock, reset and scan-enable nets.
# The placement estimate covers the held nets too, so the repair aims past
# the margins that sign-off's extraction needs.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Shift paths into the new flip-flops are timed only with scan_en free
unset_case_analysis [get_ports scan_en]

set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set free_cells 0
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] && ![regexp {^counter_(leaf|branch)_} [$inst getName]]} {
    incr free_cells
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  $inst setDoNotTouch 1
}
# The change's data nets are those without wiring that reach no clock,
# reset or scan-enable pin and no leaf or branch buffer
set data_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set free [expr {[$net getWire] eq "NULL" && [$net getSigType] ne "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {!$free} break
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE GCLK} ||
        [regexp {^counter_(leaf|branch)_} [[$iterm getInst] getName]]} { set free 0 }
  }
  if {$free} { incr data_nets } else { $net setDoNotTouch 1 }
}
puts "counter_eco: repair free on $free_cells new cells and $data_nets data nets"

report_worst_slack -max
repair_design -slew_margin $counter_slew_margin -cap_margin $counter_cap_margin
repair_change_timing $counter_setup_margin $counter_hold_margin 0
report_worst_slack -max
report_worst_slack -min

foreach inst $locked { $inst setPlacementStatus PLACED }
write_def $output_dir/repaired.def
