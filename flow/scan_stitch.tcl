# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

source flow/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set ring_flops {}
foreach register [all_registers -clock ring_clk -edge_triggered] {
  dict set ring_flops [string map {\\ {}} [get_full_name $register]] 1
}

# Names as the netlist spells them, without the database's escapes
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's second stage is sorted at its first stage's place, so that
# the split into chains keeps the two together.
set first_stages {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*_sync)/meta} [plain_name $inst] -> owner]} { dict set first_stages $owner $inst }
}

set core_flops {}
set ring_chain {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  if {[regexp {^(.*_sync)/stable} [plain_name $inst] -> owner] && [dict exists $first_stages $owner]} {
    lassign [centre [dict get $first_stages $owner]] x y
    incr y
  }
  if {[dict exists $ring_flops [plain_name $inst]]} {
    lappend ring_chain [list $inst $x $y]
  } else {
    lappend core_flops [list $inst $x $y]
  }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each core chain takes an equal share of the flops in a vertical strip, and
# runs up and down columns of the strip in turn. An even column count starts
# and ends every chain at the south edge, where the scan ports are.
proc same_synchronizer {first second} {
  expr {[regexp {^(.*_sync)/(meta|stable)} [plain_name [lindex $first 0]] -> one] &&
        [regexp {^(.*_sync)/(meta|stable)} [plain_name [lindex $second 0]] -> other] && $one eq $other}
}

# Equal shares in order, with a border moved on by one where it would part
# the two flops of a synchronizer
proc equal_parts {items count} {
  set parts {}
  set total [llength $items]
  set first 0
  for {set part 1} {$part <= $count} {incr part} {
    set next [expr {$part * $total / $count}]
    if {$next > $first && $next < $total && [same_synchronizer [lindex $items [expr {$next - 1}]] [lindex $items $next]]} {
      incr next
    }
    lappend parts [lrange $items $first [expr {$next - 1}]]
    set first $next
  }
  return $parts
}

proc snake {flops columns} {
  set order {}
  set column 0
  foreach part [equal_parts [lsort -integer -index 1 $flops] $columns] {
    if {$column % 2} {
      lappend order {*}[lsort -integer -decreasing -index 2 $part]
    } else {
      lappend order {*}[lsort -integer -index 2 $part]
    }
    incr column
  }
  return [lmap flop $order { lindex $flop 0 }]
}

set core_chain_count 8
set strip_columns    8
set ring_columns     2

set chains {}
foreach strip [equal_parts [lsort -integer -index 1 $core_flops] $core_chain_count] {
  lappend chains [snake $strip $strip_columns]
}
lappend chains [snake $ring_chain $ring_columns]

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# A synchronizer's two flops are moved to follow the flop nearest to their
# first stage, first stage first, and never to the end of the chain. Its
# first stage then never drives a chain's scan output, and its only scan
# load is its own second stage.
proc synchronizer_of {inst} {
  if {[regexp {^(.*_sync)/(meta|stable)} [plain_name $inst] -> owner stage]} {
    return [list $owner $stage]
  }
  return {}
}

proc place_synchronizers {chain} {
  set pairs {}
  set rest {}
  foreach inst $chain {
    set owner [synchronizer_of $inst]
    if {$owner eq ""} {
      lappend rest $inst
    } else {
      dict set pairs [lindex $owner 0] [lindex $owner 1] $inst
    }
  }
  dict for {owner stages} $pairs {
    if {![dict exists $stages meta] || ![dict exists $stages stable]} {
      error "synchronizer $owner has its flops in two chains"
    }
    lassign [centre [dict get $stages meta]] x y
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $rest] - 1} {incr index} {
      # Never between the two stages of a synchronizer placed before
      if {[lindex [synchronizer_of [lindex $rest $index]] 1] eq "meta"} continue
      lassign [centre [lindex $rest $index]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set rest [linsert $rest [expr {$best + 1}] [dict get $stages meta] [dict get $stages stable]]
  }
  return $rest
}

set chains [lmap chain $chains { place_synchronizers $chain }]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# The scan input gets a buffer of its own at the port. The scan output keeps
# the buffer that synthesis gave it, which drove the tied-low value until now.
set port_buffer [$db findMaster sg13g2_buf_2]

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq "NULL"} return
    set inst [$driver getInst]
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] && ![string match {sg13g2_tie*} [[$inst getMaster] getName]]} return
    set input_net NULL
    set input [$inst findITerm A]
    if {$input ne "NULL"} { set input_net [$input getNet] }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# Each chain: a header line, then its flops from scan input to scan output."
set index 0
foreach chain $chains {
  set clock [expr {$index < $core_chain_count ? "clk" : "ring_clk"}]
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # Scan input buffer
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $in_net
  set chain_net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm X] connect $chain_net
  lassign [centre [lindex $chain 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Flop to flop
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $chain_net
    set chain_net [q_net $inst]
  }

  # Scan output buffer
  set out_driver NULL
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set out_driver [$iterm getInst] }
  }
  if {$out_driver eq "NULL"} { error "scan_out\[$index\] has no driver" }
  set old_net [[$out_driver findITerm A] getNet]
  [$out_driver findITerm A] disconnect
  [$out_driver findITerm A] connect $chain_net
  remove_dead_drivers $old_net

  puts $chain_file "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach inst $chain { puts $chain_file [plain_name $inst] }
  puts $chain_file ""
  puts "scan_stitch: chain $index on $clock, [llength $chain] flops"
  incr index
}
close $chain_file

# Self loops left from the swap would show a flop that no chain took.
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    error "flop [plain_name $inst] is in no chain"
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source flow/spares.tcl

global_connect
source flow/checks.tcl
check_supply_pins
require_constrained stitch
save_stage 3_2_stitch
