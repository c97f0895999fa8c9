# ============================================================================
# reset_tree.tcl
# Core reset distributed by a clustered buffer tree
# ============================================================================
# Placement repairs the core reset for slew along its Steiner tree, which
# can string some fifty buffers across the die and miss recovery at the far
# flops by several nanoseconds. Here those buffers are removed and the
# loads are split into clusters by place, each driven by a buffer at its
# centre, level by level up to the synchronizer. The clusters of each level
# span at most that level's entry of reset_tree_span around their box.

source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_plain_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Loads of a net through plain buffers: {buffers sinks}
proc loads_through_buffers {net} {
  set buffers {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_plain_buffer $inst]} {
        lappend buffers $inst
        lappend nets [output_net $inst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# ----------------------------------------------------------------------------
# Root of the reset network
# ----------------------------------------------------------------------------
# The synchronizer's last stage feeds the test-mode bypass, whose output is
# the reset that the core's flops take.
set stable [$block findInst $reset_tree_source]
if {$stable eq "NULL"} { error "reset_tree: no instance $reset_tree_source" }
lassign [loads_through_buffers [output_net $stable]] first_buffers first_sinks
set roots {}
foreach iterm $first_sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ni $reset_tree_bypass_cells} continue
  lappend roots [output_net $inst]
}
if {[llength $roots] != 1} { error "reset_tree: [llength $roots] bypass cells behind $reset_tree_source, not one" }
set root [lindex $roots 0]

lassign [loads_through_buffers $root] old_buffers sinks
set async 0
foreach iterm $sinks {
  if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { incr async }
}
puts "reset_tree: [$root getName] reaches [llength $sinks] pins ($async asynchronous) through [llength $old_buffers] buffers"
if {$async < $reset_tree_min_sinks} { error "reset_tree: only $async asynchronous pins found" }

if {[llength $old_buffers]} {
  remove_buffers {*}[lmap inst $old_buffers { $inst getName }]
}

# ----------------------------------------------------------------------------
# Tree by recursive halving of the loads' places
# ----------------------------------------------------------------------------
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc clusters {items size span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && $width + $height <= $span} { return [list $items] }
  if {[llength $items] == 1} { return [list $items] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] [clusters [lrange $sorted $half end] $size $span]]
}

proc direct_loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

set level 0
set inserted 0
set pins [direct_loads $root]
while {[llength $pins] > $reset_tree_fanout} {
  incr level
  set items [lmap iterm $pins { concat [list $iterm] [pin_place $iterm] }]
  set next {}
  set index 0
  set span [expr {$level <= [llength $reset_tree_span] ? [lindex $reset_tree_span [expr {$level - 1}]] * $dbu : 1e12}]
  foreach group [clusters $items $reset_tree_fanout $span] {
    set load_pins [lmap item $group { set iterm [lindex $item 0]; format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    set cx [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]) / $dbu}]
    set cy [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]) / $dbu}]
    set buffer [insert_buffer -buffer_cell $reset_tree_cell -load_pins [get_pins $load_pins] -location [list $cx $cy] \
                  -buffer_name reset_tree_${level}_$index -net_name reset_tree_net_${level}_$index]
    incr index
    incr inserted
  }
  set pins [direct_loads $root]
  puts "reset_tree: level $level, $index buffers"
}
puts "reset_tree: $inserted buffers in $level levels in place of [llength $old_buffers]"

# Later repairs leave the tree's cells and nets as built, since their slew
# repair strung its nets again. The net from the synchronizer to the top
# level stays free for the repairs.
set tree_cells [lmap inst [$block getInsts] { expr {[string match reset_tree_* [$inst getName]] ? [$inst getName] : [continue]} }]
set tree_nets [lmap net [$block getNets] { expr {[string match reset_tree_net_* [$net getName]] ? [$net getName] : [continue]} }]
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
puts "reset_tree: [llength $tree_cells] cells and [llength $tree_nets] nets left as built"

detailed_placement
check_placement

source flow/checks.tcl
check_supply_pins
check_macros
estimate_parasitics -placement
save_stage 3_3_reset

source flow/report.tcl
report_stage reset_tree
