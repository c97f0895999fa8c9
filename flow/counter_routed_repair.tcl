# ============================================================================
# counter_routed_repair.tcl
# Timing repair of the counter ECO on sign-off's parasitics
# ============================================================================
# The change's routed nets can run long around the held wiring, which the
# placement estimates of the first two rounds do not see. This round reads
# sign-off's extraction of the routed change and sizes and buffers the
# change's cells and data nets again; nothing else may change.

source flow/counter_settings.tcl
source $::env(PNR_COUNTER_HOOKS)
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [dict get $corner_cell_libs $corner]
  read_liberty -corner $corner [dict get $corner_sram_libs $corner]
}
read_def $::env(COUNTER_INPUT)

set block      [ord::get_db_block]
set output_dir $flow_dir/9_counter
set report_dir $flow_dir/reports
set spef_dir   $::env(COUNTER_SPEF_DIR)

# Placement estimates give the nets of new buffers a load, and sign-off's
# extraction then replaces them on every routed net. The SPEF is read again
# after the constraints, as sign-off does.
proc read_signoff_parasitics {} {
  foreach {corner name} $::eco_corner_spefs {
    read_spef -corner $corner $::spef_dir/$name.spef
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_signoff_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
read_signoff_parasitics
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# What may change
# ----------------------------------------------------------------------------
set new_names [dict create]
set handle [open $output_dir/new_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  if {[$block findInst $name] eq "NULL"} { error "counter_routed_repair: no new cell $name" }
  dict set new_names [[$block findInst $name] getName] 1
}
close $handle
set change_nets [dict create]
set handle [open $output_dir/routed_nets_1.txt]
foreach name [split [string trim [read $handle]] "\n"] { dict set change_nets $name 1 }
close $handle

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set locked {}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] "[[$inst getMaster] getName] [$inst getOrigin]"
  if {[dict exists $new_names [$inst getName]] && ![regexp {^counter_(leaf|branch)_} [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  $inst setDoNotTouch 1
}
set pins_before [dict create]
set data_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
  set free [expr {[dict exists $change_nets [$net getName]] && [$net getSigType] ne "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {!$free} break
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE GCLK} ||
        [regexp {^counter_(leaf|branch)_} [[$iterm getInst] getName]]} { set free 0 }
  }
  if {$free} { incr data_nets } else { $net setDoNotTouch 1 }
}
puts "counter_routed_repair: [dict size $new_names] new cells, $data_nets data nets free"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $counter_slew_margin -cap_margin $counter_cap_margin -match_cell_footprint
repair_change_timing $counter_routed_setup_margin $counter_routed_hold_margin 1
report_worst_slack -max
report_worst_slack -min

# Nets whose pins changed, or that reach a resized or moved cell, lose their
# wiring
set destroyed 0
set resized 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $masters_before [$inst getName]] &&
        [dict get $masters_before [$inst getName]] ne "[[$inst getMaster] getName] [$inst getOrigin]"} { set touched 1 }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $masters_before [$inst getName]] &&
      [dict get $masters_before [$inst getName]] ne "[[$inst getMaster] getName] [$inst getOrigin]"} { incr resized }
}
puts "counter_routed_repair: $resized cells resized or moved, $destroyed wires removed"

foreach inst $locked { $inst setPlacementStatus PLACED }
write_def $output_dir/repaired_routed.def
