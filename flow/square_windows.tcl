# ============================================================================
# square_windows.tcl
# Port windows of the square derivative: nets, tracks and pin strips
# ============================================================================
# Each window is the gap at the core's edge between a pinless macro end and
# the next macro, as deep as a macro is tall. Its budget counts the ports on
# its edge and the nets of the macro pins that face into it, against the
# routing tracks across its width. Its cells are counted in all and on the
# facing macro's pin strip, and of those the cells of another unit than the
# macro's own (foreign).

source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} { expr {$value / double($::dbu)} }

# Macro footprints, with the halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set depth [um [tcl::mathfunc::min {*}[lmap inst $macros { expr {min([[$inst getBBox] dx], [[$inst getBBox] dy])} }]]]

# A window's span along its edge is the longest stretch of the core's edge
# that no macro footprint and halo touches.
proc free_span {side} {
  set core $::core
  if {$side in {north south}} {
    set low [um [$core xMin]]; set high [um [$core xMax]]
  } else {
    set low [um [$core yMin]]; set high [um [$core yMax]]
  }
  set taken {}
  foreach inst $::macros {
    set box [$inst getBBox]
    set touches [switch $side {
      north { expr {[um [$box yMax]] > [um [$core yMax]] - $::macro_halo - 1.0} }
      south { expr {[um [$box yMin]] < [um [$core yMin]] + $::macro_halo + 1.0} }
      east  { expr {[um [$box xMax]] > [um [$core xMax]] - $::macro_halo - 1.0} }
      west  { expr {[um [$box xMin]] < [um [$core xMin]] + $::macro_halo + 1.0} }
    }]
    if {!$touches} continue
    if {$side in {north south}} {
      lappend taken [list [expr {[um [$box xMin]] - $::macro_halo}] [expr {[um [$box xMax]] + $::macro_halo}]]
    } else {
      lappend taken [list [expr {[um [$box yMin]] - $::macro_halo}] [expr {[um [$box yMax]] + $::macro_halo}]]
    }
  }
  set best {0 0}
  set start $low
  foreach span [lsort -real -index 0 $taken] {
    lassign $span from to
    if {$from - $start > [lindex $best 1] - [lindex $best 0]} { set best [list $start $from] }
    set start [expr {max($start, $to)}]
  }
  if {$high - $start > [lindex $best 1] - [lindex $best 0]} { set best [list $start $high] }
  return $best
}

set pitch_x $track_pitch_x
set pitch_y $track_pitch_y
set adjust  [dict create {*}$grt_adjust]
set report  [open $flow_dir/reports/windows.rpt w]
puts $report [format "%-6s %8s %8s %6s %6s %6s %7s %7s %7s %9s %8s" side from to width ports bank nets tracks cells on_strip foreign]
foreach side {west north east south} {
  lassign [free_span $side] from to
  set width [expr {$to - $from}]
  # The window's box, as deep as a macro from the core's edge
  switch $side {
    north { set box [list $from [expr {[um [$core yMax]] - $depth}] $to [um [$die yMax]]] }
    south { set box [list $from [um [$die yMin]] $to [expr {[um [$core yMin]] + $depth}]] }
    east  { set box [list [expr {[um [$core xMax]] - $depth}] $from [um [$die xMax]] $to] }
    west  { set box [list [um [$die xMin]] $from [expr {[um [$core xMin]] + $depth}] $to] }
  }
  lassign $box x1 y1 x2 y2

  # Ports on the edge within the window
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set pin [$bpin getBBox]
      set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { dict set ports [[$bterm getNet] getName] 1 }
    }
  }

  # Macro pins that face into the window: on a macro edge that borders the
  # box within the halo, and within the box's span along that edge
  set bank_nets {}
  set strips {}
  foreach inst $macros {
    set ibox [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      set margin [expr {$macro_halo + 1.0}]
      if {$x >= $x1 - $margin && $x <= $x2 + $margin && $y >= $y1 - $margin && $y <= $y2 + $margin} {
        dict set bank_nets [[$iterm getNet] getName] 1
        # The pin strip runs along the macro's face that holds the pin
        set face [expr {abs($x - [um [$ibox xMin]]) < 1.0 ? "west" : abs($x - [um [$ibox xMax]]) < 1.0 ? "east" :
                        abs($y - [um [$ibox yMin]]) < 1.0 ? "south" : "north"}]
        dict set strips [list [$inst getName] $face] 1
      }
    }
  }

  # Routing tracks across the window's width on the layers that run into it
  if {$side in {north south}} {
    set layers {Metal2 Metal4}
    set pitch $pitch_x
  } else {
    set layers {Metal3 Metal5}
    set pitch $pitch_y
  }
  set tracks 0
  foreach layer $layers {
    set tracks [expr {$tracks + int($width / $pitch * (1.0 - [dict get $adjust $layer]))}]
  }

  # Cells in the window, and those on a facing macro's pin strip
  set cells 0
  set on_strip 0
  set foreign 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    set x [um [expr {([$cell xMin] + [$cell xMax]) / 2}]]
    set y [um [expr {([$cell yMin] + [$cell yMax]) / 2}]]
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
    incr cells
    foreach key [dict keys $strips] {
      lassign $key name face
      set mbox [[$block findInst $name] getBBox]
      set inside [switch $face {
        west  { expr {$x >= [um [$mbox xMin]] - $pin_strip && $x < [um [$mbox xMin]]} }
        east  { expr {$x <= [um [$mbox xMax]] + $pin_strip && $x > [um [$mbox xMax]]} }
        south { expr {$y >= [um [$mbox yMin]] - $pin_strip && $y < [um [$mbox yMin]]} }
        north { expr {$y <= [um [$mbox yMax]] + $pin_strip && $y > [um [$mbox yMax]]} }
      }]
      if {$inside} {
        incr on_strip
        # Cells of another unit than the macro's own
        set unit  [lindex [split [string map {\\/ /} [$inst getName]] /] 0]
        set owner [lindex [split [string map {\\/ /} $name] /] 0]
        if {$unit ne $owner} { incr foreign }
        break
      }
    }
  }
  set nets [expr {[dict size $ports] + [dict size $bank_nets]}]
  puts $report [format "%-6s %8.2f %8.2f %6.1f %6d %6d %7d %7d %7d %9d %8d" $side $from $to $width \
    [dict size $ports] [dict size $bank_nets] $nets $tracks $cells $on_strip $foreign]
}
close $report
puts [exec cat $flow_dir/reports/windows.rpt]
