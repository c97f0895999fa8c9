# ============================================================================
# counter_patch_apply.tcl
# Database edits of the counter ECO's patch
# ============================================================================

set net_kinds [dict create]
set new_cells {}
set removed_count 0

proc counter_net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

proc counter_remove {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "counter_eco: no cell $name to remove" }
  odb::dbInst_destroy $inst
  incr ::removed_count
}

proc counter_cell {name master x y orient} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "counter_eco: no master $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} { error "counter_eco: cell $name exists already" }
  $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
}

proc counter_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "counter_eco: no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "counter_eco: $inst_name has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [counter_net_named $net_name]
}

proc counter_net {name kind class} {
  dict set ::net_kinds $name $kind
}

source $output_dir/patch.tcl

# Nets left without pins go. A net whose pins changed keeps its wiring as
# a start, and the router mends it: it extends the net to the new pins and
# takes out the wires that now reach a pin of another net.
set destroyed 0
dict for {name kind} $net_kinds {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$kind ne "removed"} { error "counter_eco: net $name of kind $kind is missing" }
    continue
  }
  if {$kind eq "removed" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {$kind eq "removed"} {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      error "counter_eco: net $name still has pins"
    }
    odb::dbNet_destroy $net
  }
}

# New clock nets are marked as clocks, like the tree's own
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} { $net setSigType CLOCK }
  }
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
  }
}
puts "counter_eco: [llength $new_cells] cells added, $removed_count removed, $destroyed wires removed"
