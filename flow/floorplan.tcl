# ============================================================================
# floorplan.tcl
# Outline, macros, region, pins and power grid
# ============================================================================

source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Cell area counts each flip-flop as its scan twin, because the swap comes
# before placement and utilization is read at the start of placement.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set site       [[$db findLib sg13g2_stdcell] findSite $site_name]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

if {[llength $core_frozen] == 2} {
  lassign $core_frozen core_width core_height
} else {
  set core_area   [expr {$macro_area + $cell_area / $base_utilization}]
  set core_width  [expr {max(sqrt($core_area * $core_aspect), $core_min_width)}]
  set core_height [expr {$core_area / $core_width}]
}
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set core_left   [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_right   [expr {$core_right + $core_left}]
set die_top     [expr {$core_top + $core_bottom}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

set outline [open $flow_dir/reports/outline.rpt w]
puts $outline [format "cell_area_um2        %.0f" $cell_area]
puts $outline [format "macro_area_um2       %.0f" $macro_area]
puts $outline [format "core_width_um        %.2f" $core_width]
puts $outline [format "core_height_um       %.2f" $core_height]
puts $outline [format "aspect               %.3f" [expr {$core_width / $core_height}]]
puts $outline [format "utilization_pct      %.1f" [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
close $outline

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch $track_pitch_x -y_offset 0.0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The macro's pins lie on its lower long edge, so R0 faces them south and MX
# faces them north.
set sram [$db findMaster $sram_master]
set macro_width  [expr {[$sram getWidth]  / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
proc snap_x {x} { expr {round($x / $::site_width) * $::site_width} }
proc snap_y {y} { expr {round($y / $::row_height) * $::row_height} }

set west_x   $core_left
set east_x   [expr {floor(($core_right - $macro_width) / $site_width) * $site_width}]
set inner_x  [snap_x [expr {$west_x + $macro_width + 2 * $macro_halo}]]
set north_y  [expr {floor(($core_top - $macro_height) / $row_height) * $row_height}]
set south_y  $core_bottom
set middle_y [snap_y [expr {($core_bottom + $core_top) / 2.0}]]
set upper_y  [expr {$middle_y + $macro_halo}]
set lower_y  [expr {$middle_y - $macro_halo - $macro_height}]
# The middle row stands back from the core's west and east edges, so that
# the nets between the northern and southern channels have a routing channel
# beside it.
set mid_west_x [snap_x [expr {$west_x + $edge_channel_west}]]
set mid_east_x [snap_x [expr {$east_x - $edge_channel_east}]]

set macro_places [list \
  u_cube_store/u_bank_0/u_sram       $west_x   $north_y R0 \
  u_cube_store/u_bank_1/u_sram       $inner_x $north_y R0 \
  u_cube_store/u_bank_2/u_sram       $east_x   $north_y R0 \
  u_cube_store/u_bank_3/u_sram       $west_x   $south_y MX \
  u_cube_store/u_bank_4/u_sram       $inner_x $south_y MX \
  u_cube_store/u_bank_5/u_sram       $east_x   $south_y MX \
  u_input_buffer/u_llr_ram_0/u_sram  $mid_west_x $upper_y MX \
  u_input_buffer/u_llr_ram_1/u_sram  $mid_west_x $lower_y R0 \
  u_cube_store/u_bank_6/u_sram       $mid_east_x $upper_y MX \
  u_cube_store/u_bank_7/u_sram       $mid_east_x $lower_y R0]

foreach {name x y orientation} $macro_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "macro $name is not in the netlist" }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
if {[llength $macros] != [expr {[llength $macro_places] / 4}]} {
  error "the netlist holds [llength $macros] macros, the floorplan places [expr {[llength $macro_places] / 4}]"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows are cut under each macro and its halo, so that no cell is placed
# against the macro's edge where its pins cannot be reached.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The edge channels beside the middle row hold wires only.
foreach {x1 x2} [list $core_left $mid_west_x [expr {$mid_east_x + $macro_width}] $core_right] {
  odb::dbBlockage_create $block [um $x1] [um $lower_y] [um $x2] [um [expr {$upper_y + $macro_height}]]
}

# ----------------------------------------------------------------------------
# SISO and crossbar region
# ----------------------------------------------------------------------------
# The region spans the centre from the north row's pin strip to the south
# row's, between the middle pairs. Other cells may enter it, because repair
# buffers join no group.
set region_box [list \
  [expr {$mid_west_x + $macro_width + $siso_side_gap}] \
  [expr {$south_y + $macro_height + $pin_strip}] \
  [expr {$mid_east_x - $siso_side_gap}] \
  [expr {$north_y - $pin_strip}]]
set region [odb::dbRegion_create $block siso_region]
odb::dbBox_create $region {*}[lmap value $region_box { um $value }]
set group [odb::dbGroup_create $region siso_group]
set grouped 0
foreach inst [$block getInsts] {
  set name [string map {\\/ /} [$inst getName]]
  if {[lsearch -exact $siso_region_units [lindex [split $name /] 0]] >= 0} {
    $group addInst $inst
    incr grouped
  }
}
puts "siso_region: $grouped instances in [join $region_box { }]"

join_siso_group

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins stand only where no macro covers the edge: the LLR input in the west
# end of the northern channel, the decisions in the east end of the southern
# channel, the ring in the gap between u_bank_1 and u_bank_2, and the clock,
# reset and scan ports in the gap between u_bank_4 and u_bank_5. The middle
# macro of each row stands next to the western one, so that the one gap per
# row is wide enough for the ring's 68 pins.
set north_channel [list [expr {$upper_y + $macro_height + $pin_strip}] [expr {$north_y - $pin_strip}]]
set south_channel [list [expr {$south_y + $macro_height + $pin_strip}] [expr {$lower_y - $pin_strip}]]
set north_gap     [list [expr {$inner_x + $macro_width}] $east_x]
set south_gap     $north_gap

# The final revision takes the base revision's pins as its floorplan wrote
# them, so that both share one pin map.
if {[info exists ::env(FLOORPLAN_PINS)] && $::env(FLOORPLAN_PINS) ne ""} {
  source $::env(FLOORPLAN_PINS)
} else {
  set_io_pin_constraint -pin_names [get_ports {llr_in_*}] -region left:[join $north_channel -]
  set_io_pin_constraint -pin_names [get_ports {hd_out_*}] -region right:[join $south_channel -]
  set_io_pin_constraint -pin_names [get_ports {ring_*}] -region top:[join $north_gap -]
  set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_* test_mode}] -region bottom:[join $south_gap -]
  
  place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
}

# Every signal pin as a place_pin command, for the final revision
set pin_file [open $flow_dir/pins.tcl w]
puts $pin_file "# Signal pins of the floorplan, written by the floorplan stage"
set pin_count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set dx [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
      set dy [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
      puts $pin_file [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
        [$bterm getName] $layer $x $y $dx $dy]
      incr pin_count
    }
  }
}
close $pin_file
puts "pins: $pin_count written to $flow_dir/pins.tcl"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
source flow/checks.tcl
check_supply_pins
check_macros

require_constrained floorplan
save_stage 1_floorplan
