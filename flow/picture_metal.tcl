# ============================================================================
# picture_metal.tcl
# Metal revision's layout with the change marked
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FLOW_DIR)/7_eco/6_final.def

# The change's cells and nets stand out against a dimmed layout
set change_insts {}
set change_nets  {}
set file [open $::env(FLOW_DIR)/7_eco/change.txt]
set section gate
foreach line [split [read $file] "\n"] {
  if {[string match "# net*" $line]} { set section net }
  if {[string match "#*" $line] || $line eq ""} continue
  if {$section eq "gate"} { lappend change_insts [lindex $line 2] }
  if {$section eq "net"} { lappend change_nets [lindex $line 0] }
}
close $file

foreach name $change_insts { select -type Inst -name $name -highlight 0 }
foreach name $change_nets  { select -type Net -name $name -highlight 1 }

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -width 1000 -area $::env(METAL_PICTURE_AREA) $::env(FLOW_DIR)/layout_metal_zoom.png
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 1000 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(FLOW_DIR)/layout_metal.png
