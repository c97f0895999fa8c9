# ============================================================================
# metal_final.tcl
# Checks and views of the metal revision's layout
# ============================================================================

source flow/settings.tcl
source flow/metal_settings.tcl
source $::env(PNR_METAL_HOOKS)
set_thread_count $drt_thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $flow_dir/7_eco/6_final.def

set block [ord::get_db_block]
file mkdir $flow_dir/reports

# ----------------------------------------------------------------------------
# Rules, antennas and wiring
# ----------------------------------------------------------------------------
report_route_violations $flow_dir/reports/metal_drc.rpt
set file [open $flow_dir/reports/metal_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $flow_dir/reports/metal_antenna.rpt]
puts "metal_final: $violations routing violations, $antennas antenna violations"
if {$violations != 0 || $antennas != 0} {
  error "metal_final: the spliced layout breaks a rule"
}

# ----------------------------------------------------------------------------
# Spares left by region
# ----------------------------------------------------------------------------
set region_boxes [[$block findRegion siso_region] getBoundaries]
set file [open $flow_dir/reports/metal_spares.rpt w]
puts $file "# type region used free"
set counts [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+$} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set region channel
  set box [$inst getBBox]
  foreach boundary $region_boxes {
    if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
        [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} { set region siso }
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} { set used 1 }
  }
  set key "$master $region"
  if {![dict exists $counts $key]} { dict set counts $key {0 0} }
  lassign [dict get $counts $key] used_count free_count
  if {$used} { incr used_count } else { incr free_count }
  dict set counts $key [list $used_count $free_count]
}
foreach key [lsort [dict keys $counts]] {
  puts $file "$key [dict get $counts $key]"
}
close $file

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db $flow_dir/7_eco.odb
write_verilog $flow_dir/7_eco/6_final.v
