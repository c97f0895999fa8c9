# ============================================================================
# eco.tcl
# Timing ECO on sign-off's parasitics
# ============================================================================

set timing_corners   {slow fast}
set defer_constraints 1
source flow/setup.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $grt_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

set eco_name   $::env(ECO_NAME)
set spef_dir   $::env(ECO_SPEF_DIR)
set output_dir $flow_dir/$eco_name
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# Placement estimates go in first so that the nets of new cells get a wire
# load, and sign-off's extraction then replaces them on every routed net.
# The SPEF is read again after the constraints, as sign-off does, because
# the port budgets ask for arrivals and the timer keeps the models of then.
proc read_signoff_parasitics {} {
  foreach {corner name} $::eco_corner_spefs {
    read_spef -corner $corner $::spef_dir/$name.spef
  }
}

remove_fillers
estimate_parasitics -placement
read_signoff_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
read_signoff_parasitics

source flow/report.tcl
report_corners ${eco_name}_before

# ----------------------------------------------------------------------------
# Netlist before the edits
# ----------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
global_route -start_incremental

# Scan inputs that meet logic get a buffer. A hold or wire buffer that an
# earlier repair put on the port counts as one.
foreach port [get_ports scan_in*] {
  set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
  set buffered 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} continue
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} { set buffered 0 }
  }
  if {$buffered} continue
  set index [regsub {^scan_in\[(\d+)\]$} [get_full_name $port] {\1}]
  set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $eco_port_buffer -buffer_name scan_in_buffer_$index]
  set_dont_touch $buffer
  puts "$eco_name: [get_full_name $port] buffered"
}

# The shift paths from flop to flop are timed only with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_eco_timing $eco_setup_margin $eco_hold_margin
# The hold buffers come after the limit repair, and one at an SRAM data input
# broke its slew limit, so the limits are repaired once more.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Hold ends that the repair leaves short at the fast corner get a delay cell
# at the load pin, where the slow corner's setup slack pays for it.
set mended 0
foreach end [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_floor \
               -group_path_count 200 -endpoint_path_count 1] {
  set pin  [get_property $end endpoint]
  set late [find_timing_paths -to $pin -path_delay max -corner slow]
  if {[llength $late] && [get_property [lindex $late 0] slack] < $eco_hold_setup_room} {
    puts "$eco_name: hold end [get_full_name $pin] left, too little setup slack"
    continue
  }
  insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] \
    -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  incr mended
}
puts "$eco_name: $mended hold ends given a delay cell"

# A revision may hold clock-pin slews under a limit at the slow corner, on
# sign-off's parasitics, by taking the next larger size of each clock
# driver whose pins exceed it.
if {[info exists eco_clock_slew_max]} {
  set clock_drivers [dict create]
  foreach pin [get_pins -hier -filter "is_clock==1 && direction==input"] {
    if {[get_property $pin slew_max_rise] <= $eco_clock_slew_max && [get_property $pin slew_max_fall] <= $eco_clock_slew_max} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set clock_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized 0
  foreach name [dict keys $clock_drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(sg13g2_(?:inv|buf))_(\d+)$} $master -> kind size]} {
      puts "$eco_name: clock driver $name ($master) left, no larger size"
      continue
    }
    set larger [lindex [lsort -integer [lmap cell [get_lib_cells ${kind}_*] {
      set n [regsub {.*_} [get_name $cell] {}]; expr {$n > $size ? $n : [continue]} }]] 0]
    if {$larger eq ""} {
      puts "$eco_name: clock driver $name ($master) left, no larger size"
      continue
    }
    replace_cell [get_cells $name] [get_lib_cells ${kind}_$larger]
    puts "$eco_name: clock driver $name from $master to ${kind}_$larger"
    incr resized
  }
  puts "$eco_name: $resized clock drivers resized for clock-pin slew"
}
set_case_analysis 0 [get_ports scan_en]
report_corners ${eco_name}_repaired

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------
# Every other cell is locked around the legalizer and placed again after, so
# that only the changed cells move.
proc changed_insts {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters_before $name] || [dict get $::masters_before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc place_changed_cells {} {
  set changed [changed_insts]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "$::eco_name: [llength $changed] new or resized cells placed"
  return $changed
}

set changed [place_changed_cells]
check_placement

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set touched $name 1 }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "$eco_name: [dict size $touched] nets touched, $destroyed wires removed"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/$eco_name.drc.rpt -verbose 1

# Each round of antenna repair is followed by another route of the touched nets.
set antennas [check_antennas -report_file $flow_dir/reports/$eco_name.antenna.rpt]
puts "$eco_name: $antennas antenna violations after the route"
for {set round 0} {$antennas > 0 && $round < $antenna_rounds} {incr round} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  place_changed_cells
  detailed_route -output_drc $flow_dir/reports/$eco_name.drc.rpt -verbose 1
  set antennas [check_antennas -report_file $flow_dir/reports/$eco_name.antenna.rpt]
  puts "$eco_name: $antennas antenna violations after repair round [expr {$round + 1}]"
}

# ----------------------------------------------------------------------------
# Fill and outputs
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

source flow/checks.tcl
check_supply_pins
check_macros

write_db  $flow_dir/$eco_name.odb
write_def $output_dir/6_final.def
write_verilog $output_dir/6_final.v

drt::check_drc -output_file $flow_dir/reports/$eco_name.final_drc.rpt
set antennas [check_antennas -report_file $flow_dir/reports/$eco_name.final_antenna.rpt]
puts "$eco_name: $antennas antenna violations"
