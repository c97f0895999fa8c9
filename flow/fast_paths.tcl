# ============================================================================
# fast_paths.tcl
# Endpoints by slack and path group, and the worst paths, of a placed or
# routed stage of the speed grade
# ============================================================================
# STAGE_INPUT names the stage's database and PATHS_NAME the reports' name.
# A placed stage has ideal clocks, so the planned macro clock advance is set
# on the macro clock pins as a latency (placed_macro_advance); a stage after
# the clock tree (clock_tree_built) times the tree as built. Slow corner.

if {[info exists ::env(PATHS_CLOCK_TREE_BUILT)] && $::env(PATHS_CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
source flow/setup.tcl
source flow/clock_measure.tcl

set name $::env(PATHS_NAME)
set base $flow_dir/reports/$name

if {!$::clock_tree_built} {
  set_clock_latency [expr {-$placed_macro_advance}] [macro_clock_pins $macro_clock_pins]
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Path group of an endpoint
# ----------------------------------------------------------------------------
proc unit_of {name} {
  set parts [split [string map {\\/ /} $name] /]
  set unit [lindex $parts 0]
  if {$unit eq "u_component_siso" && [string match u_* [lindex $parts 1]]} {
    append unit /[lindex $parts 1]
  }
  return $unit
}

proc path_group {start end} {
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  set start_port [expr {[get_ports -quiet $start_name] ne "" && ![string match */* $start_name]}]
  set end_port   [expr {[get_ports -quiet $end_name] ne "" && ![string match */* $end_name]}]
  if {$end_port}                           { return "to output port" }
  if {$start_port}                         { return "from input port" }
  if {[string match */u_sram/* $start_name]} { return "macro read to [unit_of $end_name]" }
  if {[string match */u_sram/* $end_name]}   { return "to macro input" }
  return "register to [unit_of $end_name]"
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 1000]
set bins {0.0 0.1 0.25 0.5}
set groups [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set group [path_group [get_property $path startpoint] [get_property $path endpoint]]
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create count 0 worst 1e9 below {0 0 0 0}]
  }
  set entry [dict get $groups $group]
  dict incr entry count
  if {$slack < [dict get $entry worst]} { dict set entry worst $slack }
  set below [dict get $entry below]
  for {set i 0} {$i < [llength $bins]} {incr i} {
    if {$slack < [lindex $bins $i]} { lset below $i [expr {[lindex $below $i] + 1}] }
  }
  dict set entry below $below
  dict set groups $group $entry
}

set handle [open $base.endpoints.rpt w]
puts $handle "# Setup endpoints of $name by path group, slow corner, [llength $paths] endpoints"
puts $handle [format "%-44s %8s %9s %7s %7s %7s %7s" group endpoints worst_ns "<0" "<0.1" "<0.25" "<0.5"]
foreach group [lsort -command {apply {{a b} {
  expr {[dict get $::groups $a worst] < [dict get $::groups $b worst] ? -1 : 1}}}} [dict keys $groups]] {
  set entry [dict get $groups $group]
  puts $handle [format "%-44s %8d %9.3f %7d %7d %7d %7d" $group [dict get $entry count] [dict get $entry worst] {*}[dict get $entry below]]
}
close $handle
puts [exec cat $base.endpoints.rpt]

# ----------------------------------------------------------------------------
# Worst paths, one per endpoint
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 3 > $base.paths.rpt
report_checks -path_delay max -from [get_cells */u_sram] -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $base.macro_read.rpt
