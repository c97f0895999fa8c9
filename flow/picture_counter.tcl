# ============================================================================
# picture_counter.tcl
# Counter revision's layout with the ECO's cells marked
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FLOW_DIR)/9_counter/6_final.def

# The ECO's cells stand out against a dimmed layout. Bus brackets in a
# name are wildcards here, which match the cell alone.
set count 0
foreach list {new_cells.txt new_cells_routed.txt} {
  set file [open $::env(FLOW_DIR)/9_counter/$list]
  foreach name [split [string trim [read $file]] "\n"] {
    set pattern [string map {"\\" "" "\[" "?" "\]" "?"} $name]
    select -type Inst -name $pattern -highlight 0
    incr count
  }
  close $file
}
puts "picture_counter: $count cells marked"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -width 1000 -area $::env(COUNTER_PICTURE_AREA) $::env(FLOW_DIR)/layout_counter_zoom.png
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 1000 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(FLOW_DIR)/layout_counter.png
