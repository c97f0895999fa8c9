# ============================================================================
# counter_route.tcl
# Routing of the counter ECO's nets around held wiring
# ============================================================================

source flow/counter_settings.tcl
source $::env(PNR_METAL_HOOKS)
set_thread_count $drt_thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
# Pass 1 routes the placed change; pass 2 the nets that the repair on
# sign-off's parasitics touched, with every other net held.
set pass $::env(COUNTER_PASS)
read_def [expr {$pass == 1 ? "$flow_dir/9_counter/placed.def" : "$flow_dir/9_counter/repaired_routed_placed.def"}]

set block      [ord::get_db_block]
set output_dir $flow_dir/9_counter
set report_dir $flow_dir/reports

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
# The router moves the wires of neighbours when it is let loose on a routed
# design, so every net that keeps its wiring is made special here, with its
# wires as special boxes to route around. Only the nets of the change, which
# have no wiring, stay regular. This database is never written back as a
# layout: the change's wiring is spliced into the placed DEF.
# Nets that only gained pins keep their wiring as regular nets, and the
# router extends them.
# In pass 2 every net that pass 1 routed is the change's too, and keeps its
# wiring as a start in the same way.
set extended [dict create]
if {$pass == 1} {
  set handle [open $output_dir/patch.tcl]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^counter_net \{(.*)\} (extended|changed) } $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "counter_route: no net $name" }
      dict set extended [$net getName] 1
    }
  }
  close $handle
} else {
  set handle [open $output_dir/routed_nets_1.txt]
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set extended [$net getName] 1 }
  }
  close $handle
}

set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
set change {}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $extended [$net getName]]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend change [$net getName] }
    continue
  }
  # A held clock net keeps twice the layer's spacing from the new wiring on
  # Metal3 and above, where its long runs lie, or its non-default rule's
  # spacing where it has one: special boxes carry no rule, so its wires are
  # drawn wider by the difference here. Near the pins the layer's own
  # spacing stands, since wider boxes there cover the pins of neighbours. Routed at
  # the layer's spacing beside the trees, the change's wires loaded them
  # with 0.054 mW more switching power (run 29).
  set rule [$net getNonDefaultRule]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  $net setSpecial
  incr held
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set layer [$shape getTechLayer]
      set grow 0
      if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} { set grow [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}] }
      } elseif {$clock && [$layer getRoutingLevel] >= 3} {
        set grow [$layer getSpacing]
      }
      odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "counter_route: [llength $change] nets to route, [dict size $extended] of them extended, $held held"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set report $report_dir/counter_route_$pass.drc.rpt
set_routing_layers -signal $signal_layers
route_change_nets $change $signal_layers $counter_route_iterations $report
set handle [open $report]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "counter_route: $violations violations"

# The held nets' boxes are dropped before the routed nets are written
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { $net destroySWires }
}
write_def $output_dir/routed_change_$pass.def
set handle [open $output_dir/routed_nets_$pass.txt w]
foreach name $change { puts $handle $name }
close $handle
# The spliced layout is checked whole in the final stage, which fails on
# any violation left here
