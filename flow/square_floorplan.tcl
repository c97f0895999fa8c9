# ============================================================================
# square_floorplan.tcl
# Square outline, macro arrangement, region, ports and power grid of the
# square derivative
# ============================================================================
# Every place is derived from the core's outline and the macro's size, and
# macros and pins are found by query. Two arrangements can be built:
#   pinwheel  eight macros at the edges, a column or a row of two on each
#             edge, each from its own corner, and one back-to-back pair
#             inside, at the nearest legal place to the south-west corner
#             of the interior
#   columns   the LLR column and rows of two at the north and south edges,
#             and two back-to-back pairs stacked against the east edge
# Each edge keeps one window for its ports, between a pinless short end and
# the next macro.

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

# A square core of the area that the start utilization gives, rounded to
# the nearest site and row
set core_area   [expr {$macro_area + $cell_area / $base_utilization}]
set core_width  [expr {round(sqrt($core_area) / $site_width) * $site_width}]
set core_height [expr {round(sqrt($core_area) / $row_height) * $row_height}]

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
puts $outline [format "die_width_um         %.2f" $die_right]
puts $outline [format "die_height_um        %.2f" $die_top]
puts $outline [format "die_area_um2         %.0f" [expr {$die_right * $die_top}]]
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
# Macro orientations by query
# ----------------------------------------------------------------------------
# The first macro is placed once in each orientation, and the side that its
# signal pins face and the offset of each data pin from its lower left
# corner are read back. Data pin i of every bank carries the same bit.
set sram [$db findMaster $sram_master]
set macro_width  [expr {[$sram getWidth]  / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set probe [lindex $macros 0]
set probe_name [string map {\\/ /} [$probe getName]]
set data_pins {}
foreach mterm [$sram getMTerms] {
  if {[regexp {^A_DIN\[(\d+)\]$} [$mterm getName] -> bit]} { dict set data_pins $bit [$mterm getName] }
}
set bits [lsort -integer [dict keys $data_pins]]
set facing_orients {}
set pin_offsets {}
foreach orientation {R0 R90 R180 R270 MX MY MXR90 MYR90} {
  $probe setPlacementStatus PLACED
  place_macro -macro_name $probe_name -location [list $core_left $core_bottom] -orientation $orientation -exact
  set box [$probe getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$probe getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 - [$box xMin]}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 - [$box yMin]}]
    incr count
  }
  set cx [expr {$sum_x / $count / [$box dx]}]
  set cy [expr {$sum_y / $count / [$box dy]}]
  if {$cy < 0.1} { set side south } elseif {$cy > 0.9} { set side north } elseif {$cx < 0.1} { set side west } else { set side east }
  dict lappend facing_orients $side $orientation
  foreach bit $bits {
    set pin [[$probe findITerm [dict get $data_pins $bit]] getBBox]
    dict set pin_offsets $orientation $bit [list \
      [expr {(([$pin xMin] + [$pin xMax]) / 2.0 - [$box xMin]) / $dbu}] \
      [expr {(([$pin yMin] + [$pin yMax]) / 2.0 - [$box yMin]) / $dbu}]]
  }
}
$probe setPlacementStatus PLACED
foreach side {north south east west} {
  if {![dict exists $facing_orients $side] || [llength [dict get $facing_orients $side]] != 2} {
    error "the macro's orientations do not give two for each facing side: $facing_orients"
  }
}
puts "macro orientations by facing side: $facing_orients"

# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------
# Places in um from the core's lower left corner: the footprint's lower left
# corner and the side that the pins face. A row's footprint is W by H, a
# column's H by W.
proc snap_x {x} { expr {round($x / $::site_width) * $::site_width} }
proc snap_y {y} { expr {round($y / $::row_height) * $::row_height} }
set W  $macro_width
set H  $macro_height
set g  $macro_gap
set SX $core_width
set SY $core_height
set facing $channel_pins_facing
set beside $channel_beside_pins

set llr_0  u_input_buffer/u_llr_ram_0/u_sram
set llr_1  u_input_buffer/u_llr_ram_1/u_sram
proc bank {index} { return u_cube_store/u_bank_$index/u_sram }

# The LLR column stands against the west edge from the south corner, its
# pins east; the north row from the west corner, its pins south; the south
# row from the east corner, its pins north. Both arrangements share them.
set places [dict create \
  $llr_1     [list 0.0 0.0 east] \
  $llr_0     [list 0.0 [expr {$W + $g}] east] \
  [bank 0]   [list 0.0 [expr {$SY - $H}] south] \
  [bank 1]   [list [expr {$W + $g}] [expr {$SY - $H}] south] \
  [bank 5]   [list [expr {$SX - $W}] 0.0 north] \
  [bank 4]   [list [expr {$SX - 2 * $W - $g}] 0.0 north]]
set column_top [expr {2 * $W + $g}]
set row_end    [expr {2 * $W + $g}]
# Back-to-back pairs: the member facing south stands below
set pairs {}

switch $square_arrangement {
  pinwheel {
    # The east column from the north corner, its pins west
    dict set places [bank 2] [list [expr {$SX - $H}] [expr {$SY - $W}] west]
    dict set places [bank 6] [list [expr {$SX - $H}] [expr {$SY - 2 * $W - $g}] west]
    # The pair's pinless west end stands a channel from the LLR column's
    # pin edge, and its south-facing pin edge a facing channel from the
    # south row's. At the pin-strip width of 50 um the lower LLR macro's
    # nets overflowed that channel by up to 37% of its tracks (run 32), so
    # it takes the facing width.
    set pair_x [expr {$H + $pair_west_channel}]
    set pair_y [expr {$H + $facing}]
    dict set places [bank 7] [list $pair_x $pair_y south]
    dict set places [bank 3] [list $pair_x [expr {$pair_y + $H + $g}] north]
    lappend pairs [list [bank 7] [bank 3]]
    set pair_top   [expr {$pair_y + 2 * $H + $g}]
    set pair_right [expr {$pair_x + $W}]
    # The SISO region is the L north and east of the pair, off the pin
    # strips; each box names how its sides move as the region is drawn in
    # (left bottom right top). The edge between the two arms moves up with
    # the north arm, so that the pair's north pins keep the same band as
    # the others; with the band only on the outer sides their nets
    # overflowed along that edge (run 32).
    set siso_boxes [list \
      [list [expr {$H + $pin_strip}] [expr {$pair_top + $pin_strip}] [expr {$SX - $H - $pin_strip}] [expr {$SY - $H - $pin_strip}] {1 1 1 1}] \
      [list [expr {$pair_right + $macro_halo}] [expr {$H + $pin_strip}] [expr {$SX - $H - $pin_strip}] [expr {$pair_top + $pin_strip}] {1 1 1 -1}]]
    # Windows: side, low and high end along the edge, and the pinless end
    # that the ports start from
    set windows [dict create \
      west  [list [expr {$column_top + $macro_halo}] [expr {$SY - $H - $macro_halo}] low] \
      north [list [expr {$row_end + $macro_halo}] [expr {$SX - $H - $macro_halo}] low] \
      east  [list [expr {$H + $macro_halo}] [expr {$SY - 2 * $W - $g - $macro_halo}] high] \
      south [list [expr {$H + $macro_halo}] [expr {$SX - 2 * $W - $g - $macro_halo}] high]]
  }
  columns {
    # Two pairs stacked against the east edge, each pin edge a facing
    # channel from the next
    set pair_x [expr {$SX - $W}]
    set lower_y [expr {$H + $facing}]
    set upper_y [expr {$lower_y + 2 * $H + $g + $facing}]
    dict set places [bank 7] [list $pair_x $lower_y south]
    dict set places [bank 3] [list $pair_x [expr {$lower_y + $H + $g}] north]
    dict set places [bank 6] [list $pair_x $upper_y south]
    dict set places [bank 2] [list $pair_x [expr {$upper_y + $H + $g}] north]
    lappend pairs [list [bank 7] [bank 3]] [list [bank 6] [bank 2]]
    set pair_top [expr {$upper_y + 2 * $H + $g}]
    if {$SY - $H - $pair_top < $facing && $pair_x < $row_end} {
      error "columns: the upper pair stands [expr {$SY - $H - $pair_top}] um from the north row's pins"
    }
    set siso_boxes [list \
      [list [expr {$H + $pin_strip}] [expr {$H + $pin_strip}] [expr {$pair_x - $macro_halo}] [expr {$SY - $H - $pin_strip}] {1 1 1 1}]]
    set windows [dict create \
      west  [list [expr {$column_top + $macro_halo}] [expr {$SY - $H - $macro_halo}] low] \
      north [list [expr {$row_end + $macro_halo}] $SX low] \
      east  [list [expr {$pair_top + $beside}] $SY low] \
      south [list [expr {$H + $macro_halo}] [expr {$SX - 2 * $W - $g - $macro_halo}] high]]
  }
  default { error "unknown arrangement $square_arrangement" }
}
if {[dict size $places] != [llength $macros]} {
  error "the arrangement places [dict size $places] macros, the netlist holds [llength $macros]"
}

# ----------------------------------------------------------------------------
# Mirroring for the data bits' gather
# ----------------------------------------------------------------------------
# Each macro may take either orientation that faces its pins the wanted
# side. The banks' orientations are chosen so that the largest distance
# between two banks' pins of one data bit, over the bits, is least; the LLR
# macros take the orientation whose first data pin is nearer the input
# logic at the column's north end.
proc pin_at {name orientation bit} {
  lassign [dict get $::places $name] x y
  lassign [dict get $::pin_offsets $orientation $bit] dx dy
  list [expr {$x + $dx}] [expr {$y + $dy}]
}
set banks [lmap index {0 1 2 3 4 5 6 7} { bank $index }]
# Per bit: the mean distance between two of its eight pins (the figure to
# lower), the largest such distance, and the largest distance of a pin from
# the bit's centre, each over the bits
proc gather {choice} {
  set mean_sum 0.0
  set worst 0.0
  set radius 0.0
  foreach bit $::bits {
    set points {}
    foreach name $::banks orientation $choice { lappend points [pin_at $name $orientation $bit] }
    set sum 0.0
    set pairs 0
    set cx 0.0
    set cy 0.0
    foreach a $points {
      set cx [expr {$cx + [lindex $a 0] / 8.0}]
      set cy [expr {$cy + [lindex $a 1] / 8.0}]
      foreach b $points {
        set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        set worst [expr {max($worst, $distance)}]
        set sum [expr {$sum + $distance}]
        incr pairs
      }
    }
    set mean_sum [expr {$mean_sum + $sum / ($pairs - 8)}]
    foreach a $points {
      set radius [expr {max($radius, abs([lindex $a 0] - $cx) + abs([lindex $a 1] - $cy))}]
    }
  }
  list [expr {$mean_sum / [llength $::bits]}] $worst $radius
}
set best {}
set best_score {inf inf inf}
for {set code 0} {$code < 256} {incr code} {
  set choice {}
  foreach name $banks index {0 1 2 3 4 5 6 7} {
    set side [lindex [dict get $places $name] 2]
    lappend choice [lindex [dict get $facing_orients $side] [expr {($code >> $index) & 1}]]
  }
  set score [gather $choice]
  if {[lindex $score 0] < [lindex $best_score 0] - 1e-6 ||
      (abs([lindex $score 0] - [lindex $best_score 0]) < 1e-6 && [lindex $score 2] < [lindex $best_score 2])} {
    set best $choice
    set best_score $score
  }
}
set orientations [dict create]
foreach name $banks orientation $best { dict set orientations $name $orientation }
foreach name [list $llr_0 $llr_1] {
  set side [lindex [dict get $places $name] 2]
  set choices [dict get $facing_orients $side]
  set near [lindex $choices 0]
  if {[lindex [pin_at $name [lindex $choices 1] [lindex $bits 0]] 1] > [lindex [pin_at $name $near [lindex $bits 0]] 1]} {
    set near [lindex $choices 1]
  }
  dict set orientations $name $near
}
puts [format "gather: a data bit's eight bank pins %.0f um apart on the mean, %.0f um at most, %.0f um from their centre at most" {*}$best_score]

# ----------------------------------------------------------------------------
# Placement of the macros
# ----------------------------------------------------------------------------
set report [open $flow_dir/reports/floorplan.rpt w]
puts $report "arrangement          $square_arrangement"
puts $report [format "core                 %.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_left $core_bottom]
puts $report [format "gather_mean_um       %.1f" [lindex $best_score 0]]
puts $report [format "gather_max_um        %.1f" [lindex $best_score 1]]
puts $report [format "gather_radius_um     %.1f" [lindex $best_score 2]]
foreach name [lsort [dict keys $places]] {
  lassign [dict get $places $name] x y side
  # On the site grid, and inside the core
  set rotated [expr {$side in {east west}}]
  set x [expr {min([snap_x $x], floor(($SX - ($rotated ? $H : $W)) / $site_width) * $site_width)}]
  set y [expr {min([snap_y $y], floor(($SY - ($rotated ? $W : $H)) / $row_height) * $row_height)}]
  set x [expr {$core_left + $x}]
  set y [expr {$core_bottom + $y}]
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orientations $name] -exact
  puts $report [format "macro %-36s %9.2f %9.2f %-6s pins %s" $name $x $y [dict get $orientations $name] $side]
}

# Channel widths between facing pin edges and beside pin strips, measured
# on the placed footprints
proc footprint {name} {
  set box [[$::block findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}
foreach pair $pairs {
  lassign $pair lower upper
  lassign [footprint $lower] x1 y1 x2 y2
  puts $report [format "pair %s %s at x %.2f to %.2f, y %.2f to %.2f" $lower $upper $x1 $x2 $y1 [lindex [footprint $upper] 3]]
}
set channel_faults {}
foreach a [dict keys $places] {
  lassign [footprint $a] ax1 ay1 ax2 ay2
  set aside [lindex [dict get $places $a] 2]
  foreach b [dict keys $places] {
    if {$a eq $b} continue
    lassign [footprint $b] bx1 by1 bx2 by2
    set bside [lindex [dict get $places $b] 2]
    # a's pin edge against b, where they overlap across a's pin edge
    switch $aside {
      north { set gap [expr {$by1 - $ay2}]; set overlap [expr {min($ax2, $bx2) - max($ax1, $bx1)}]; set across [expr {$bside eq "south"}] }
      south { set gap [expr {$ay1 - $by2}]; set overlap [expr {min($ax2, $bx2) - max($ax1, $bx1)}]; set across [expr {$bside eq "north"}] }
      east  { set gap [expr {$bx1 - $ax2}]; set overlap [expr {min($ay2, $by2) - max($ay1, $by1)}]; set across [expr {$bside eq "west"}] }
      west  { set gap [expr {$ax1 - $bx2}]; set overlap [expr {min($ay2, $by2) - max($ay1, $by1)}]; set across [expr {$bside eq "east"}] }
    }
    if {$gap < 0 || $overlap <= 0} continue
    set need [expr {$across ? $facing : $beside}]
    if {$across && $a > $b} continue
    puts $report [format "channel %-36s %-36s %7.2f um, %s, at least %.0f" $a $b $gap [expr {$across ? "pin edges facing" : "beside a pin strip"}] $need]
    if {$gap < $need - 1.0} { lappend channel_faults "$a and $b stand $gap um apart" }
  }
}
if {[llength $channel_faults]} {
  close $report
  error "channels below their width: [join $channel_faults {; }]"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# SISO region
# ----------------------------------------------------------------------------
# The region is as large as the SISO's cells need at the other levels'
# start density of the region: its boxes are drawn in by one band on their
# free sides until their area is that.
set siso_cell_area 0.0
foreach inst [$block getInsts] {
  set name [string map {\\/ /} [$inst getName]]
  if {[lsearch -exact $siso_region_units [lindex [split $name /] 0]] < 0} continue
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} { set master [$db findMaster [dict get $scan_twin [$master getName]]] }
  set siso_cell_area [expr {$siso_cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set siso_target [expr {$siso_cell_area / $siso_region_density}]
proc inset_boxes {boxes band} {
  lmap box $boxes {
    lassign $box x1 y1 x2 y2 sides
    lassign $sides left bottom right top
    list [expr {$x1 + $left * $band}] [expr {$y1 + $bottom * $band}] [expr {$x2 - $right * $band}] [expr {$y2 - $top * $band}]
  }
}
proc boxes_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} { set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}] }
  }
  return $area
}
set low 0.0
set high 400.0
if {[boxes_area [inset_boxes $siso_boxes 0.0]] < $siso_target} {
  error "the SISO region holds [boxes_area [inset_boxes $siso_boxes 0.0]] um2, the SISO needs $siso_target"
}
for {set step 0} {$step < 40} {incr step} {
  set band [expr {($low + $high) / 2.0}]
  if {[boxes_area [inset_boxes $siso_boxes $band]] > $siso_target} { set low $band } else { set high $band }
}
set siso_band [expr {floor($low)}]
set siso_boxes [inset_boxes $siso_boxes $siso_band]
puts $report [format "siso_cells_um2       %.0f" $siso_cell_area]
puts $report [format "siso_band_um         %.0f" $siso_band]

set region [odb::dbRegion_create $block siso_region]
set region_area 0.0
foreach box $siso_boxes {
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [um [expr {$core_left + $x1}]] [um [expr {$core_bottom + $y1}]] \
    [um [expr {$core_left + $x2}]] [um [expr {$core_bottom + $y2}]]
  set region_area [expr {$region_area + ($x2 - $x1) * ($y2 - $y1)}]
  puts $report [format "siso_box             %.2f %.2f %.2f %.2f" \
    [expr {$core_left + $x1}] [expr {$core_bottom + $y1}] [expr {$core_left + $x2}] [expr {$core_bottom + $y2}]]
}
puts $report [format "siso_region_um2      %.0f" $region_area]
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
# Each edge's ports keep the side and the order along it of the other
# levels' pin map (FLOORPLAN_PINS), and stand in the edge's window from its
# pinless end, on the edge's two layers in turn, one track apart.
if {![info exists ::env(FLOORPLAN_PINS)] || $::env(FLOORPLAN_PINS) eq ""} {
  error "FLOORPLAN_PINS must name the pin map whose sides and order the ports keep"
}
set map_pins {}
set map_die {0 0 0 0}
set handle [open $::env(FLOORPLAN_PINS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^place_pin -pin_name \{(\S+)\} -layer \S+ -location \{(\S+) (\S+)\}} $line -> name x y]} {
    lappend map_pins [list $name $x $y]
    lset map_die 2 [expr {max([lindex $map_die 2], $x)}]
    lset map_die 3 [expr {max([lindex $map_die 3], $y)}]
  }
}
close $handle
set sides {}
foreach pin $map_pins {
  lassign $pin name x y
  if {$x < 1.0} { set side west; set along $y
  } elseif {$x > [lindex $map_die 2] - 1.0} { set side east; set along $y
  } elseif {$y < 1.0} { set side south; set along $x
  } else { set side north; set along $x }
  dict lappend sides $side [list $name $along]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {[llength $map_pins] != $signal_ports} {
  error "the pin map holds [llength $map_pins] pins, the design [llength $signal_ports] signal ports"
}
set pin_count 0
dict for {side pins} $sides {
  set pins [lsort -real -index 1 $pins]
  lassign [dict get $windows $side] low high start
  if {$side in {west east}} {
    set pitch $track_pitch_y
    set layers $port_layers_hor
    set origin $core_bottom
  } else {
    set pitch $track_pitch_x
    set layers $port_layers_ver
    set origin $core_left
  }
  set count [llength $pins]
  set span [expr {($count - 1) * $pitch}]
  if {$span + 2 * $port_start_gap > $high - $low} {
    error "$side window: $count ports need [expr {$span + 2 * $port_start_gap}] um of [expr {$high - $low}]"
  }
  # Positions on the layer's tracks, in the map's order, from the pinless end
  if {$start eq "low"} {
    set first [expr {ceil(($origin + $low + $port_start_gap) / $pitch) * $pitch}]
  } else {
    set first [expr {floor(($origin + $high - $port_start_gap) / $pitch) * $pitch - $span}]
  }
  puts $report [format "window %-5s %9.2f to %9.2f um along the edge, %d ports from %9.2f to %9.2f" \
    $side [expr {$origin + $low}] [expr {$origin + $high}] $count $first [expr {$first + $span}]]
  set index 0
  foreach pin $pins {
    set name [lindex $pin 0]
    set along [expr {$first + $index * $pitch}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $side {
      west  { set location [list 0.36 $along]; set size {0.72 0.20} }
      east  { set location [list [expr {$die_right - 0.36}] $along]; set size {0.72 0.20} }
      south { set location [list $along 0.36]; set size {0.20 0.72} }
      north { set location [list $along [expr {$die_top - 0.36}]]; set size {0.20 0.72} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
    incr pin_count
  }
}
puts "ports: $pin_count placed"

# Every signal pin as a place_pin command: the derivative's pin map
set pin_file [open $flow_dir/pins.tcl w]
puts $pin_file "# Signal pins of the square derivative, written by its floorplan stage"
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
source flow/square_pdn.tcl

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
