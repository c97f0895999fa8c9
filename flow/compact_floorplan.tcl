# ============================================================================
# compact_floorplan.tcl
# Outline, macros, region, ports and grid of the compact derivative
# ============================================================================
# The banks keep release 1.4's places, derived from the outline as there.
# The frame RAMs stand unrotated at the west of the middle band, in one of
# two arrangements (COMPACT_ARRANGEMENT):
#   backtoback  pins to the north and south channels, as in release 1.4
#   facing      pins facing each other across a channel that holds the
#               input logic and the capture registers, with the input
#               ports on the west edge in front of it

source flow/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Cell area counts each flip-flop as its scan twin, because the swap comes
# before placement and utilization is read at the start of placement.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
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

# Release 1.4's core width, and the height that the start utilization
# gives, rounded up to whole rows
set core_width  $core_fixed_width
set core_height [expr {($macro_area + $cell_area / $base_utilization) / $core_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-9) * $row_height}]

set core_left   [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_right   [expr {$core_right + $core_left}]
set die_top     [expr {$core_top + $core_bottom}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

set report [open $flow_dir/reports/outline.rpt w]
puts $report [format "arrangement          %s" $compact_arrangement]
if {[info exists ::env(COMPACT_TRIAL_SETTINGS)] && $::env(COMPACT_TRIAL_SETTINGS) ne ""} {
  puts $report [format "trial_settings       %s" $::env(COMPACT_TRIAL_SETTINGS)]
}
puts $report [format "cell_area_um2        %.0f" $cell_area]
puts $report [format "macro_area_um2       %.0f" $macro_area]
puts $report [format "core_width_um        %.2f" $core_width]
puts $report [format "core_height_um       %.2f" $core_height]
puts $report [format "core_rows            %d" [expr {round($core_height / $row_height)}]]
puts $report [format "aspect               %.3f" [expr {$core_width / $core_height}]]
puts $report [format "utilization_pct      %.1f" [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts $report [format "die_width_um         %.2f" $die_right]
puts $report [format "die_height_um        %.2f" $die_top]
puts $report [format "die_area_um2         %.0f" [expr {$die_right * $die_top}]]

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
# Both masters have their pins on the lower long edge, so R0 faces them
# south and MX faces them north.
proc master_size {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
proc snap_x {x} { expr {round($x / $::site_width) * $::site_width} }
proc snap_y {y} { expr {round($y / $::row_height) * $::row_height} }

lassign [master_size $sram_master] macro_width macro_height
lassign [master_size $frame_master] frame_width frame_height

set west_x   $core_left
set east_x   [expr {floor(($core_right - $macro_width) / $site_width) * $site_width}]
set inner_x  [snap_x [expr {$west_x + $macro_width + 2 * $macro_halo}]]
set north_y  [expr {floor(($core_top - $macro_height) / $row_height) * $row_height}]
set south_y  $core_bottom
set middle_y [snap_y [expr {($core_bottom + $core_top) / 2.0}]]
set upper_y  [expr {$middle_y + $macro_halo}]
set lower_y  [expr {$middle_y - $macro_halo - $macro_height}]
set mid_west_x [snap_x [expr {$west_x + $edge_channel_west}]]
set mid_east_x [snap_x [expr {$east_x - $edge_channel_east}]]

# Frame RAMs back to back, or facing across the input channel
switch $compact_arrangement {
  backtoback {
    set frame_gap [expr {2 * $macro_halo}]
    set frame_orient {MX R0}
  }
  facing {
    set frame_gap $facing_channel
    set frame_orient {R0 MX}
  }
  default { error "COMPACT_ARRANGEMENT must be backtoback or facing, not $compact_arrangement" }
}
set frame_upper_y [snap_y [expr {$middle_y + $frame_gap / 2.0}]]
set frame_lower_y [expr {[snap_y [expr {$middle_y - $frame_gap / 2.0}]] - $frame_height}]
# Facing RAMs round outward to the rows, so that the channel keeps at least
# its width
if {$compact_arrangement eq "facing"} {
  set frame_upper_y [expr {ceil(($middle_y + $frame_gap / 2.0) / $row_height - 1e-9) * $row_height}]
  set frame_lower_y [expr {floor(($middle_y - $frame_gap / 2.0) / $row_height + 1e-9) * $row_height - $frame_height}]
}
set frame_top     [expr {$frame_upper_y + $frame_height}]
set frame_bottom  $frame_lower_y

set macro_places [list \
  u_cube_store/u_bank_0/u_sram       $west_x     $north_y R0 \
  u_cube_store/u_bank_1/u_sram       $inner_x    $north_y R0 \
  u_cube_store/u_bank_2/u_sram       $east_x     $north_y R0 \
  u_cube_store/u_bank_3/u_sram       $west_x     $south_y MX \
  u_cube_store/u_bank_4/u_sram       $inner_x    $south_y MX \
  u_cube_store/u_bank_5/u_sram       $east_x     $south_y MX \
  u_input_buffer/u_llr_ram_0/u_sram  $mid_west_x $frame_upper_y [lindex $frame_orient 0] \
  u_input_buffer/u_llr_ram_1/u_sram  $mid_west_x $frame_lower_y [lindex $frame_orient 1] \
  u_cube_store/u_bank_6/u_sram       $mid_east_x $upper_y MX \
  u_cube_store/u_bank_7/u_sram       $mid_east_x $lower_y R0]

foreach {name x y orientation} $macro_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "macro $name is not in the netlist" }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts $report [format "macro %-34s %9.2f %9.2f %s" $name $x $y $orientation]
}
if {[llength $macros] != [expr {[llength $macro_places] / 4}]} {
  error "the netlist holds [llength $macros] macros, the floorplan places [expr {[llength $macro_places] / 4}]"
}
foreach name {u_input_buffer/u_llr_ram_0/u_sram u_input_buffer/u_llr_ram_1/u_sram} {
  if {[[[$block findInst $name] getMaster] getName] ne $frame_master} {
    error "$name is not a $frame_master"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The edge channels beside the middle row hold wires only, except in front
# of the input channel between facing frame RAMs
set blocked [list \
  $core_left $frame_upper_y $mid_west_x $frame_top \
  $core_left $frame_bottom $mid_west_x [expr {$frame_bottom + $frame_height}] \
  [expr {$mid_east_x + $macro_width}] $lower_y $core_right [expr {$upper_y + $macro_height}]]
if {$compact_arrangement eq "backtoback"} {
  lappend blocked $core_left $frame_bottom $mid_west_x $frame_top
}
foreach {x1 y1 x2 y2} $blocked {
  odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]
}

# ----------------------------------------------------------------------------
# SISO region
# ----------------------------------------------------------------------------
# The main box spans the centre between the middle row's macros, from the
# south row's pin strip to the north row's, as in release 1.4. The frame
# RAMs are wider and the core lower, so boxes in the channels above and
# below the frame RAMs join it from the west, as far as the region needs
# for its start density. They leave a strip beside each frame RAM edge that
# has pins, and a corridor beside the banks' pin strip for the crossbar.
set siso_cell_area 0.0
foreach inst [$block getInsts] {
  set name [string map {\\/ /} [$inst getName]]
  if {[lsearch -exact $siso_region_units [lindex [split $name /] 0]] < 0} continue
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} { set master [$db findMaster [dict get $scan_twin [$master getName]]] }
  set siso_cell_area [expr {$siso_cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set siso_target [expr {$siso_cell_area / $siso_region_density}]

set main_box [list \
  [expr {$mid_west_x + $frame_width + $siso_side_gap}] \
  [expr {$south_y + $macro_height + $pin_strip}] \
  [expr {$mid_east_x - $siso_side_gap}] \
  [expr {$north_y - $pin_strip}]]
lassign $main_box main_x1 main_y1 main_x2 main_y2

# Edges of the frame RAMs that face the outer channels: the pins in back
# to back, the backs in facing
if {$compact_arrangement eq "backtoback"} {
  set outer_keep $frame_pin_keep
} else {
  set outer_keep $macro_halo
}
set north_box_y [list [expr {$frame_top + $outer_keep}] [expr {$main_y2 - $siso_corridor}]]
set south_box_y [list [expr {$main_y1 + $siso_corridor}] [expr {$frame_bottom - $outer_keep}]]
set main_area [expr {($main_x2 - $main_x1) * ($main_y2 - $main_y1)}]
set channel_height [expr {[lindex $north_box_y 1] - [lindex $north_box_y 0] + [lindex $south_box_y 1] - [lindex $south_box_y 0]}]
set reach [expr {max(0.0, ($siso_target - $main_area) / $channel_height)}]
set reach [expr {ceil($reach / $site_width) * $site_width}]
if {$main_x1 - $reach < $mid_west_x} {
  error "the SISO region needs $reach um of the channels, more than the frame RAMs' width"
}
set siso_boxes [list $main_box]
if {$reach > 0.0} {
  lappend siso_boxes [list [expr {$main_x1 - $reach}] [lindex $north_box_y 0] $main_x1 [lindex $north_box_y 1]]
  lappend siso_boxes [list [expr {$main_x1 - $reach}] [lindex $south_box_y 0] $main_x1 [lindex $south_box_y 1]]
}
set siso_boxes [lmap box $siso_boxes {
  lassign $box x1 y1 x2 y2
  list [snap_x $x1] [snap_y $y1] [snap_x $x2] [snap_y $y2]
}]

set region [odb::dbRegion_create $block siso_region]
set region_area 0.0
foreach box $siso_boxes {
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  set region_area [expr {$region_area + ($x2 - $x1) * ($y2 - $y1)}]
  puts $report [format "siso_box             %.2f %.2f %.2f %.2f" $x1 $y1 $x2 $y2]
}
puts $report [format "siso_cells_um2       %.0f" $siso_cell_area]
puts $report [format "siso_reach_um        %.2f" $reach]
puts $report [format "siso_region_um2      %.0f" $region_area]
puts $report [format "siso_density_pct     %.1f" [expr {100.0 * $siso_cell_area / $region_area}]]

set group [odb::dbGroup_create $region siso_group]
set grouped 0
foreach inst [$block getInsts] {
  set name [string map {\\/ /} [$inst getName]]
  if {[lsearch -exact $siso_region_units [lindex [split $name /] 0]] >= 0} {
    $group addInst $inst
    incr grouped
  }
}
puts "siso_region: $grouped instances"
join_siso_group

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The ports keep the sides, the order and the spacing of the other levels'
# pin map (FLOORPLAN_PINS). The core is as wide as theirs, so the north and
# south ports keep their places along the edge, and the east ports, in the
# south channel, keep theirs too. The west ports move with the outline: to
# the foot of the channel above the frame RAMs in back to back, as the pin
# map has them at the foot of its north channel, and to the middle of the
# input channel when facing.
if {![info exists ::env(FLOORPLAN_PINS)] || $::env(FLOORPLAN_PINS) eq ""} {
  error "FLOORPLAN_PINS must name the pin map whose sides and order the ports keep"
}
set map_pins {}
set map_right 0.0
set map_top   0.0
set handle [open $::env(FLOORPLAN_PINS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} $line -> name layer x y dx dy]} {
    lappend map_pins [list $name $layer $x $y $dx $dy]
    set map_right [expr {max($map_right, $x + $dx / 2.0)}]
    set map_top   [expr {max($map_top, $y + $dy / 2.0)}]
  }
}
close $handle

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {[llength $map_pins] != $signal_ports} {
  error "the pin map holds [llength $map_pins] pins, the design $signal_ports signal ports"
}

set west_ys [lmap pin $map_pins { if {[lindex $pin 2] < 1.0} { lindex $pin 3 } else continue }]
set west_low  [tcl::mathfunc::min {*}$west_ys]
set west_high [tcl::mathfunc::max {*}$west_ys]
if {$compact_arrangement eq "backtoback"} {
  set west_first [expr {ceil(($frame_top + $pin_strip) / $track_pitch_y) * $track_pitch_y}]
} else {
  set west_first [expr {round(($middle_y - ($west_high - $west_low) / 2.0) / $track_pitch_y) * $track_pitch_y}]
}
set west_shift [expr {$west_first - $west_low}]
puts $report [format "west_ports           %.2f to %.2f" $west_first [expr {$west_high + $west_shift}]]

set pin_count 0
foreach pin $map_pins {
  lassign $pin name layer x y dx dy
  if {$x < 1.0} {
    set y [expr {$y + $west_shift}]
  } elseif {$x > $map_right - 1.0} {
    set x [expr {$die_right - ($map_right - $x)}]
  } elseif {$y > 1.0} {
    set y [expr {$die_top - ($map_top - $y)}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $dx $dy]
  incr pin_count
}
puts "ports: $pin_count placed"

set pin_file [open $flow_dir/pins.tcl w]
puts $pin_file "# Signal pins of the compact derivative, written by its floorplan stage"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $pin_file [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
        [$bterm getName] [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
    }
  }
}
close $pin_file
close $report

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/compact_pdn.tcl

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
