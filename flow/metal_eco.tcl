# ============================================================================
# metal_eco.tcl
# Metal-only change on release 1.0's spare cells
# ============================================================================

source flow/settings.tcl
source flow/metal_settings.tcl
source $::env(PNR_METAL_HOOKS)
set_thread_count $drt_thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(METAL_START)

source eco/metal_change.tcl

set block      [ord::get_db_block]
set output_dir $flow_dir/7_eco
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_masters [dict create inv sg13g2_inv_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 mux2 sg13g2_mux2_2]
set spare_outputs [dict create inv Y nand2 Y nor2 Y mux2 X]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while its output drives nothing
proc free_spares {type blocked} {
  set master [dict get $::spare_masters $type]
  set output [dict get $::spare_outputs $type]
  set free {}
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_\d+_\d+$} [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $master || [$inst getName] in $blocked} continue
    if {[[$inst findITerm $output] getNet] ne "NULL"} continue
    lappend free $inst
  }
  return $free
}

# Each gate goes to the free spare of its type nearest to the mean of the
# drivers of its inputs, the loads that it takes over and the gates of the
# change placed before it.
proc assign_gates {blocked} {
  set assignment [dict create]
  set taken {}
  foreach gate $::metal_gates {
    lassign $gate name type inputs output
    set points {}
    foreach {pin net_name} $inputs {
      foreach placed $::metal_gates {
        if {[lindex $placed 3] eq $net_name && [dict exists $assignment [lindex $placed 0]]} {
          lappend points [center [dict get $assignment [lindex $placed 0]]]
        }
      }
      set net [$::block findNet $net_name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend points [center [$iterm getInst]] }
      }
    }
    foreach move $::metal_reconnect {
      if {[lindex $move 2] eq $output} { lappend points [center [$::block findInst [lindex $move 0]]] }
    }
    foreach placed $::metal_gates {
      if {$output in [lindex $placed 2] && [dict exists $assignment [lindex $placed 0]]} {
        lappend points [center [dict get $assignment [lindex $placed 0]]]
      }
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set best ""
    foreach inst [free_spares $type [concat $blocked $taken]] {
      lassign [center $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "metal_eco: no free $type spare left for $name" }
    dict set assignment $name $best
    lappend taken [$best getName]
  }
  return $assignment
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
# Nets are sorted into three kinds: new nets, nets that only gain pins and
# keep their wiring, and nets that lose a pin, whose wiring must go.
proc edit_netlist {assignment} {
  set kinds [dict create]
  set move_pin {{iterm net_name} {
    upvar kinds kinds
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set kinds [$old getName] rerouted
      $iterm disconnect
    }
    # Names are kept as the database spells them, escapes and all
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $net_name]
      dict set kinds $net_name new
    } elseif {![dict exists $kinds [$net getName]]} {
      dict set kinds [$net getName] extended
    }
    $iterm connect $net
  }}
  foreach gate $::metal_gates {
    lassign $gate name type inputs output
    set inst [dict get $assignment $name]
    foreach {pin net_name} $inputs {
      apply $move_pin [$inst findITerm $pin] $net_name
    }
    apply $move_pin [$inst findITerm [dict get $::spare_outputs $type]] $output
  }
  foreach move $::metal_reconnect {
    lassign $move inst_name pin net_name
    apply $move_pin [[$::block findInst $inst_name] findITerm $pin] $net_name
  }
  dict for {net_name kind} $kinds {
    set net [$::block findNet $net_name]
    if {$kind eq "rerouted" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return $kinds
}

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
# The router moves the wires of neighbours when it is let loose on a routed
# design, so every other signal net is made special here, with its wires as
# special boxes that the router must route around. Only the nets of the
# change stay regular. This database is never written back as a layout: the
# change's wiring is taken from it and spliced into the patched DEF.
proc hold_other_nets {kinds} {
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  set held 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $kinds [$net getName]]} continue
    set wire [$net getWire]
    $net setSpecial
    incr held
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  return $held
}

# ----------------------------------------------------------------------------
# Routing of the change
# ----------------------------------------------------------------------------
proc route_change {kinds report} {
  # The change's nets take Metal1 to Metal3 alone. A net of the change that
  # had wires above them is routed anew there, and its upper wires go.
  set_routing_layers -signal $::metal_layers
  route_change_nets [dict keys $kinds] $::metal_layers $::metal_route_iterations $report
  set violations 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} { incr violations }
  }
  close $file
  return $violations
}

# A spare whose pins the router cannot reach past the held wires is set
# aside, and the change is placed and routed again without it.
proc spares_at_violations {assignment report} {
  set file [open $report]
  set text [read $file]
  close $file
  set dbu [$::block getDbUnitsPerMicron]
  set margin [expr {round(1.0 * $dbu)}]
  set found {}
  foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    dict for {name inst} $assignment {
      set box [$inst getBBox]
      if {$x2 * $dbu >= [$box xMin] - $margin && $x1 * $dbu <= [$box xMax] + $margin &&
          $y2 * $dbu >= [$box yMin] - $margin && $y1 * $dbu <= [$box yMax] + $margin} {
        lappend found [$inst getName]
      }
    }
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
keep_design_state start
set blocked {}
for {set round 1} {1} {incr round} {
  if {$round > 1} { restore_design_state start }
  set assignment [assign_gates $blocked]
  set kinds [edit_netlist $assignment]
  write_def $output_dir/patched.def
  set held [hold_other_nets $kinds]
  set report $output_dir/route_round_$round.rpt
  set violations [route_change $kinds $report]
  puts "metal_eco: round $round, [dict size $assignment] gates, [dict size $kinds] nets routed, $held held, $violations violations"
  if {$violations == 0} break
  set failed [spares_at_violations $assignment $report]
  if {![llength $failed] || $round == $metal_rounds} {
    error "metal_eco: $violations violations after round $round, spares near them: $failed"
  }
  puts "metal_eco: set aside [join $failed {, }]"
  lappend blocked {*}$failed
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The held nets' boxes are dropped before the routed nets are written.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { $net destroySWires }
}
write_def $output_dir/routed_change.def

set file [open $output_dir/change.txt w]
puts $file "# gate type spare x_um y_um"
set dbu [$block getDbUnitsPerMicron]
foreach gate $metal_gates {
  lassign $gate name type
  set inst [dict get $assignment $name]
  lassign [center $inst] x y
  puts $file [format "%-14s %-6s %-12s %9.2f %9.2f" $name $type [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $file "# net kind"
dict for {net_name kind} $kinds { puts $file "$net_name $kind" }
puts $file "# set aside"
foreach name $blocked { puts $file "$name" }
close $file
puts "metal_eco: $round rounds, spares set aside: [llength $blocked]"
