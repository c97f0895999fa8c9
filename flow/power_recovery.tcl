# ============================================================================
# power_recovery.tcl
# Power recovery on sign-off's parasitics after the ECO
# ============================================================================

set start_time [clock seconds]

set timing_corners   {slow fast}
set defer_constraints 1
source flow/setup.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $grt_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {[info exists ::env(PNR_POWER_HOOKS)] && $::env(PNR_POWER_HOOKS) ne ""} {
  source $::env(PNR_POWER_HOOKS)
} else {
  source tools/pnr_power_hooks.tcl
}

# Estimates of changed nets fitted to sign-off's extraction
if {[info exists power_wire_rc_fit] && $power_wire_rc_fit ne ""} { source $power_wire_rc_fit }

set stage_name 8_power
set spef_dir   $::env(POWER_SPEF_DIR)
set output_dir $flow_dir/$stage_name
set report_dir $flow_dir/reports
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# As in the timing ECO, placement estimates go in first for the nets that
# sign-off never saw, and the SPEF is read again after the constraints.
proc read_signoff_parasitics {} {
  foreach {corner name} $::eco_corner_spefs {
    read_spef -corner $corner $::spef_dir/$name.spef
  }
}

remove_fillers
estimate_parasitics -placement
read_signoff_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
read_signoff_parasitics

# A net that kept its name through an edit keeps its SPEF entry too, which
# then misses the driver or loads that it has now and reads far too light.
# Such nets are estimated from the placement instead.
proc stale_parasitic_nets {} {
  set report $::report_dir/$::stage_name.annotation.rpt
  report_parasitic_annotation -report_unannotated > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set block [ord::get_db_block]
  set nets {}
  set partial 0
  foreach line $lines {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set partial [expr {$partial ne ""}]
      continue
    }
    set pin [string trim $line]
    if {!$partial || $pin eq ""} continue
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
      lappend nets [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    } else {
      lappend nets [[$block findBTerm $pin] getNet]
    }
  }
  return [lsort -unique $nets]
}

set stale [stale_parasitic_nets]
estimate_net_parasitics $stale
puts "$stage_name: [llength $stale] nets with stale parasitics estimated"

# ----------------------------------------------------------------------------
# Reports before the edits
# ----------------------------------------------------------------------------
source flow/report.tcl

proc cell_kind {master} {
  if {[$master isBlock]} { return macro }
  switch -regexp -- [$master getName] {
    {^sg13g2_s?df}     { return register }
    {^sg13g2_s?lgcp}   { return clock_gate }
    {^sg13g2_buf_}     { return buffer }
    {^sg13g2_inv_}     { return inverter }
    {^sg13g2_dlygate}  { return delay }
    {^sg13g2_tie}      { return tie }
    {^sg13g2_antenna}  { return antenna }
    default            { return logic }
  }
}

proc cell_census {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set census [dict create]
  foreach kind {register clock_gate buffer inverter delay tie antenna logic macro} {
    dict set census $kind {0 0.0}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    lassign [dict get $census $kind] count area
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set census $kind [list [incr count] $area]
  }
  return $census
}

# Power by group at the slow corner, written as text and read back from JSON
proc slow_power {name} {
  set base $::report_dir/$name
  report_power -corner slow -digits 4 > $base.power.rpt
  report_power -corner slow -digits 4 -format json > $base.power.json
  set handle [open $base.power.json]
  set text [read $handle]
  close $handle
  set power [dict create]
  foreach group {Sequential Combinational Clock Macro Total} {
    set pattern [string map [list GROUP $group] {"GROUP":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)}]
    if {![regexp $pattern $text -> value]} {
      error "$name: no total power of group $group in $base.power.json"
    }
    dict set power $group $value
  }
  return $power
}

proc corner_slacks {} {
  set slacks [dict create]
  foreach corner $::timing_corners {
    dict set slacks $corner setup [worst_slack -max -corner $corner]
    dict set slacks $corner hold  [worst_slack -min -corner $corner]
  }
  return $slacks
}

report_corners ${stage_name}_before
set power_before  [slow_power ${stage_name}_before]
set census_before [cell_census]

# ----------------------------------------------------------------------------
# Netlist before the edits
# ----------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set block [ord::get_db_block]
set masters_before [dict create]
set places_before  [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before  [$inst getName] [$inst getOrigin]
}
set pins_before [dict create]
set clock_nets  {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}

# ----------------------------------------------------------------------------
# Protected cells
# ----------------------------------------------------------------------------
global_route -start_incremental

# The shift paths from flop to flop are timed only with scan_en free.
unset_case_analysis [get_ports scan_en]

set port_nets [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set port_nets [$net getName] 1 }
}

set protected [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict set protected $name macro
  } elseif {[$inst isDoNotTouch]} {
    dict set protected $name dont_touch
  } elseif {[string match spare_* $name]} {
    dict set protected $name spare
  } elseif {[regexp {^sg13g2_tie} $master]} {
    dict set protected $name tie
  } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
    dict set protected $name clock_gate
  } elseif {[regexp {^sg13g2_dlygate} $master] || [regexp {^(hold|eco_hold_)} $name]} {
    dict set protected $name hold
  } elseif {[regexp {^sg13g2_s?df} $master]} {
    # A register of another size loads the clock tree otherwise and moves its
    # clock pin, so that the tree's timing and wires would change.
    dict set protected $name register
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK"} {
        dict set protected $name clock_tree
        break
      }
      if {[dict exists $port_nets [$net getName]]} {
        dict set protected $name port
        break
      }
    }
  }
}

# Buffers of the asynchronous resets keep the reset trees as built, since
# the floors below hold setup and hold but not recovery.
set reset_nets [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $reset_nets [$net getName]]} {
      dict set reset_nets [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$driver_inst getMaster] getName]]} break
      if {![dict exists $protected [$driver_inst getName]]} { dict set protected [$driver_inst getName] reset }
      set net [[$driver_inst findITerm A] getNet]
    }
  }
}

# Cells with an untimed output, such as the scan_en and test_mode trees,
# cannot be judged by slack and are left as they are.
foreach pin [get_pins -hier -filter "direction==output"] {
  if {[get_property $pin slack_max] ne "INF"} continue
  set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  if {![dict exists $protected $name]} { dict set protected $name untimed }
}

set marked {}
dict for {name reason} $protected {
  set inst [$block findInst $name]
  if {![$inst isDoNotTouch]} { lappend marked $name }
}
if {[llength $marked]} {
  set_dont_touch [lmap name $marked { sta::db_inst_to_sta [$block findInst $name] }]
}
set unmarked {}
foreach name $marked {
  if {![[$block findInst $name] isDoNotTouch]} { lappend unmarked $name }
}
if {[llength $unmarked]} {
  error "$stage_name: [llength $unmarked] protected cells did not take dont_touch, such as [lrange $unmarked 0 4]"
}

set reasons [dict create]
dict for {name reason} $protected { dict incr reasons $reason }
puts "$stage_name: [dict size $protected] cells protected ([join [lmap {reason count} $reasons {list $reason $count}] {, }])"

# ----------------------------------------------------------------------------
# Floors
# ----------------------------------------------------------------------------
# Each slack and limit must stay at its margin, or where the input already
# misses that margin, at the input's own figure.
set slacks_before [corner_slacks]
set floors [dict create]
foreach corner $timing_corners {
  dict set floors $corner setup [expr {min($power_setup_margin, [dict get $slacks_before $corner setup])}]
  dict set floors $corner hold  [expr {min($power_hold_margin, [dict get $slacks_before $corner hold])}]
}
set slew_floor   [expr {min($power_slew_margin / 100.0, [sta::max_slew_check_slack_limit])}]
set cap_floor    [expr {min($power_cap_margin / 100.0, [sta::max_capacitance_check_slack_limit])}]
set fanout_floor [sta::max_fanout_violation_count]

proc floor_misses {} {
  set misses {}
  dict for {corner checks} [corner_slacks] {
    dict for {check slack} $checks {
      set floor [dict get $::floors $corner $check]
      if {$slack < $floor} { lappend misses [format "%s %s %.3f under %.3f" $corner $check $slack $floor] }
    }
  }
  set slew [sta::max_slew_check_slack_limit]
  if {$slew < $::slew_floor} { lappend misses [format "slew slack %.3f of the limit under %.3f" $slew $::slew_floor] }
  set cap [sta::max_capacitance_check_slack_limit]
  if {$cap < $::cap_floor} { lappend misses [format "load slack %.3f of the limit under %.3f" $cap $::cap_floor] }
  set fanout [sta::max_fanout_violation_count]
  if {$fanout > $::fanout_floor} { lappend misses "$fanout fanout violations over $::fanout_floor" }
  return $misses
}

# ----------------------------------------------------------------------------
# Buffer removal
# ----------------------------------------------------------------------------
# A buffer whose hold slack is used up by its own delay, or whose nets
# together already load its driver over the limit, is not tried.
set slow_corner [sta::find_corner slow]
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $protected $name] || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
  set cell   [sta::db_inst_to_sta $inst]
  set input  [get_pins -of_objects $cell -filter "direction==input"]
  set output [get_pins -of_objects $cell -filter "direction==output"]
  set setup  [get_property $output slack_max]
  set hold   [get_property $output slack_min]
  if {$setup eq "INF" || $hold eq "INF" || $setup < $power_setup_margin} continue
  set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
  if {$hold - $delay < $power_hold_margin} continue
  # The merged net carries about the wire of both nets, which sign-off has
  # extracted.
  set load [expr {([sta::Net_capacitance [get_nets -of_objects $input] $slow_corner max] +
                   [sta::Net_capacitance [get_nets -of_objects $output] $slow_corner max]) * 1e12}]
  if {$load > $power_net_max_capacitance} continue
  lappend candidates [list $name $setup]
}
set candidates [lmap candidate [lsort -real -decreasing -index 1 $candidates] { lindex $candidate 0 }]

# An empty list would strip every buffer of the design.
proc remove_named_buffers {names} {
  set block [ord::get_db_block]
  set cells {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "remove_named_buffers: no instance $name" }
    lappend cells [sta::db_inst_to_sta $inst]
  }
  if {![llength $cells]} { error "remove_named_buffers: no buffers given" }
  remove_buffers $cells
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

# Drops the buffers whose removal would put their driver over the fanout
# limit, counting the earlier buffers of the same batch on that driver
set fanout_limit [sta::max_fanout_check_limit]
proc within_fanout {names} {
  if {$::fanout_limit <= 0} { return $names }
  set block [ord::get_db_block]
  set projected [dict create]
  set kept {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    set key [$input getName]
    if {![dict exists $projected $key]} { dict set projected $key [load_count $input] }
    set fanout [expr {[dict get $projected $key] - 1 + [load_count $output]}]
    if {$fanout > $::fanout_limit} continue
    dict set projected $key $fanout
    lappend kept $name
  }
  return $kept
}

proc buffer_net_names {name} {
  set names {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend names [[$iterm getNet] getName] }
  }
  return $names
}

# Nets left of the named nets, once their buffers are gone
proc surviving_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend nets $net }
  }
  return [lsort -unique $nets]
}

# Paths through a changed net must keep the margins themselves, not only
# the corner's worst slack, and its load and slews stay under limits of
# their own, because its estimate can read lighter than sign-off's
# extraction will.
proc nets_beyond_margins {nets} {
  set corner [sta::find_corner slow]
  set beyond {}
  foreach net $nets {
    set sta_net [sta::db_net_to_sta $net]
    set fault [expr {[sta::Net_capacitance $sta_net $corner max] * 1e12 > $::power_net_max_capacitance}]
    foreach iterm [$net getITerms] {
      set pin [sta::db_to_sta_pin $iterm]
      if {[get_property $pin slew_max_rise] > $::power_net_max_transition || [get_property $pin slew_max_fall] > $::power_net_max_transition} {
        set fault 1
      }
      if {[$iterm isOutputSignal] && ([get_property $pin slack_max] < $::power_setup_margin || [get_property $pin slack_min] < $::power_hold_margin)} {
        set fault 1
      }
    }
    if {$fault} { lappend beyond $net }
  }
  return $beyond
}

# Buffers go in batches, most setup slack first. A batch is kept only if its
# merged nets keep their margins and every floor still holds, and one that
# misses is split in halves and tried again. The tool refuses buffers next
# to dont_touch cells, and these drop out.
set pending {}
for {set index 0} {$index < [llength $candidates]} {incr index $power_buffer_batch} {
  lappend pending [lrange $candidates $index [expr {$index + $power_buffer_batch - 1}]]
}
set removed {}
set trials 0
while {[llength $pending]} {
  set batch   [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set batch   [within_fanout $batch]
  if {![llength $batch]} continue
  set net_names [dict create]
  foreach name $batch { dict set net_names $name [buffer_net_names $name] }
  open_edit_trial
  remove_named_buffers $batch
  incr trials
  set gone [lmap name $batch { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
  set merged [surviving_nets [concat {*}[lmap name $gone { dict get $net_names $name }]]]
  estimate_net_parasitics $merged
  set keep [expr {[llength $gone] && ![llength [nets_beyond_margins $merged]] && ![llength [floor_misses]]}]
  close_edit_trial $keep
  if {$keep} {
    lappend removed {*}$gone
  } elseif {[llength $gone] > 1} {
    set half [expr {[llength $gone] / 2}]
    set pending [linsert $pending 0 [lrange $gone 0 [expr {$half - 1}]] [lrange $gone $half end]]
  }
}
puts "$stage_name: [llength $removed] of [llength $candidates] buffers removed in $trials trials"

# ----------------------------------------------------------------------------
# Downsizing
# ----------------------------------------------------------------------------
# Nets whose pins changed since the given state, and the nets of cells that
# are new or resized since then
proc changed_nets {masters pins} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} { dict set nets $net 1 }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
    }
  }
  return [dict keys $nets]
}

proc netlist_state {} {
  set masters [dict create]
  set pins    [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set pins [$net getName] [net_pins $net] }
  }
  return [list $masters $pins]
}

# The recovery spends slew and load slack, so the limits are repaired behind
# it as in the ECO. Resized cells on nets that then miss a margin get their
# old size back, a few rounds over.
lassign [netlist_state] masters_sized pins_sized
open_edit_trial
repair_timing -recover_power $power_recover_percent -setup_margin $power_setup_margin \
  -hold_margin $power_hold_margin
repair_design -slew_margin $power_slew_margin -cap_margin $power_cap_margin
set restored 0
for {set round 0} {$round < 5} {incr round} {
  set nets [changed_nets $masters_sized $pins_sized]
  estimate_net_parasitics $nets
  set sized_back 0
  foreach net [nets_beyond_margins $nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $masters_sized $name] || [dict get $masters_sized $name] eq [[$inst getMaster] getName]} continue
      replace_cell [sta::db_inst_to_sta $inst] [get_lib_cells [dict get $masters_sized $name]]
      incr sized_back
    }
  }
  if {!$sized_back} break
  incr restored $sized_back
}
set misses [concat [lmap net [nets_beyond_margins [changed_nets $masters_sized $pins_sized]] { $net getName }] [floor_misses]]
close_edit_trial [expr {![llength $misses]}]
puts "$stage_name: $restored resized cells given their old size back"
if {[llength $misses]} { puts "$stage_name: downsizing taken back, [join [lrange $misses 0 9] {; }]" }

# ----------------------------------------------------------------------------
# Checks of the edits
# ----------------------------------------------------------------------------
set faults {}
dict for {name reason} $protected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name ($reason) removed"
  } elseif {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
    lappend faults "$name ($reason) changed to [[$inst getMaster] getName]"
  }
}
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne [dict get $pins_before $name]} { lappend faults "clock net $name changed" }
}
if {[llength $faults]} {
  error "$stage_name: [llength $faults] protected cells or clock nets changed, such as [join [lrange $faults 0 4] {; }]"
}

set misses [floor_misses]
if {[llength $misses]} { error "$stage_name: floors missed after the edits: [join $misses {; }]" }
set slacks_after [corner_slacks]

if {[llength $marked]} {
  unset_dont_touch [lmap name $marked { sta::db_inst_to_sta [$block findInst $name] }]
}
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Reports after the edits
# ----------------------------------------------------------------------------
report_corners ${stage_name}_after
set power_after  [slow_power ${stage_name}_after]
set census_after [cell_census]

set resized_down 0
set resized_up   0
set added        0
set db [ord::get_db]
set handle [open $report_dir/$stage_name.changes.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    puts $handle "added    $name [[$inst getMaster] getName]"
    incr added
    continue
  }
  set old [dict get $masters_before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  puts $handle "resized  $name $old $new"
  if {[[$db findMaster $new] getWidth] < [[$db findMaster $old] getWidth]} { incr resized_down } else { incr resized_up }
}
foreach name $removed { puts $handle "removed  $name [dict get $masters_before $name]" }
close $handle

# ----------------------------------------------------------------------------
# Placement of changed cells
# ----------------------------------------------------------------------------
# Every other cell is locked around the legalizer and placed again after, so
# that only the changed cells move. The repairs may also shift a cell that
# they size and then give back its old size, and such a cell counts as
# changed too.
proc changed_insts {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters_before $name] || [dict get $::masters_before $name] ne [[$inst getMaster] getName]
        || [dict get $::places_before $name] ne [$inst getOrigin]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc place_changed_cells {} {
  set changed [changed_insts]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "$::stage_name: [llength $changed] new or resized cells placed"
  return $changed
}

# The limit repair may shift a protected cell without sizing it, which would
# route its clock net again, so protected cells go back to their places.
set returned 0
dict for {name reason} $protected {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getOrigin] eq [dict get $places_before $name]} continue
  $inst setOrigin {*}[dict get $places_before $name]
  incr returned
}
puts "$stage_name: $returned protected cells returned to their places"

set changed [place_changed_cells]
check_placement -report_file_name $report_dir/$stage_name.placement.rpt

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set touched $name 1 }
}
set clock_touched [lmap name [dict keys $touched] { expr {[[$block findNet $name] getSigType] eq "CLOCK" ? $name : [continue]} }]
if {[llength $clock_touched]} {
  error "$stage_name: [llength $clock_touched] clock nets would be routed again, such as [lrange $clock_touched 0 4]"
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "$stage_name: [dict size $touched] nets touched, $destroyed wires removed"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -end_incremental
set_thread_count $drt_thread_count
detailed_route -output_drc $report_dir/$stage_name.drc.rpt -verbose 1

# Each round of antenna repair is followed by another route of the touched nets.
set antennas [check_antennas -report_file $report_dir/$stage_name.antenna.rpt]
puts "$stage_name: $antennas antenna violations after the route"
for {set round 0} {$antennas > 0 && $round < $antenna_rounds} {incr round} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  place_changed_cells
  detailed_route -output_drc $report_dir/$stage_name.drc.rpt -verbose 1
  set antennas [check_antennas -report_file $report_dir/$stage_name.antenna.rpt]
  puts "$stage_name: $antennas antenna violations after repair round [expr {$round + 1}]"
}
# An incremental route can leave a ring of wire on a net, which a route of
# that net alone from scratch removes.
for {set round 0} {$round < 2} {incr round} {
  set faulty [wiring_fault_nets]
  if {![llength $faulty]} break
  global_route -start_incremental
  foreach net $faulty {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/$stage_name.drc.rpt -verbose 1
  puts "$stage_name: [llength $faulty] nets with wiring faults routed again"
}
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Fill and outputs
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -report_file_name $report_dir/$stage_name.fill_placement.rpt

source flow/checks.tcl
check_supply_pins
check_macros

write_db  $flow_dir/$stage_name.odb
write_def $output_dir/6_final.def
write_verilog $output_dir/6_final.v

set drc_report $report_dir/$stage_name.final_drc.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set drc_text [string trim [read $handle]]
close $handle
set drc_count [llength [regexp -all -inline -line {^\s*violation type} $drc_text]]
if {$drc_text ne "" && $drc_count == 0} { set drc_count 1 }
set antennas [check_antennas -report_file $report_dir/$stage_name.final_antenna.rpt]
set wiring_faults [count_wiring_faults]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set handle [open $report_dir/$stage_name.summary.rpt w]
puts $handle "Power at the slow corner (W)"
puts $handle [format "%-16s %12s %12s %9s" group before after change]
foreach group {Sequential Combinational Clock Macro Total} {
  set before [dict get $power_before $group]
  set after  [dict get $power_after $group]
  set change [expr {$before > 0 ? [format "%+.2f%%" [expr {100.0 * ($after - $before) / $before}]] : "-"}]
  puts $handle [format "%-16s %12.4e %12.4e %9s" [string tolower $group] $before $after $change]
}

puts $handle "\nCells by kind, fill excluded"
puts $handle [format "%-12s %12s %12s %16s %16s" kind count_before count_after area_before_um2 area_after_um2]
set totals {0 0 0.0 0.0}
foreach kind [dict keys $census_before] {
  lassign [dict get $census_before $kind] count_before area_before
  lassign [dict get $census_after $kind] count_after area_after
  puts $handle [format "%-12s %12d %12d %16.1f %16.1f" $kind $count_before $count_after $area_before $area_after]
  set totals [lmap total $totals value [list $count_before $count_after $area_before $area_after] { expr {$total + $value} }]
}
puts $handle [format "%-12s %12d %12d %16.1f %16.1f" total {*}$totals]

puts $handle "\nWorst slack (ns) with scan_en free, on sign-off's parasitics and estimates of the changed nets"
puts $handle [format "%-8s %-6s %9s %9s %9s" corner check before after floor]
foreach corner $timing_corners {
  foreach check {setup hold} {
    puts $handle [format "%-8s %-6s %9.3f %9.3f %9.3f" $corner $check \
      [dict get $slacks_before $corner $check] [dict get $slacks_after $corner $check] [dict get $floors $corner $check]]
  }
}

puts $handle "\nChanges and route"
puts $handle [format "%-20s %d" protected_cells [dict size $protected]]
puts $handle [format "%-20s %d" buffers_removed [llength $removed]]
puts $handle [format "%-20s %d" cells_downsized $resized_down]
puts $handle [format "%-20s %d" cells_upsized $resized_up]
puts $handle [format "%-20s %d" buffers_added $added]
puts $handle [format "%-20s %d" nets_rerouted [dict size $touched]]
puts $handle [format "%-20s %d" drc_violations $drc_count]
puts $handle [format "%-20s %d" antenna_violations $antennas]
puts $handle [format "%-20s %d" wiring_faults $wiring_faults]
puts $handle [format "%-20s %d" run_time_s [expr {[clock seconds] - $start_time}]]
close $handle
puts [exec cat $report_dir/$stage_name.summary.rpt]

if {$drc_count > 0} { error "$stage_name: rule violations after the route ($drc_report)" }
if {$antennas > 0} { error "$stage_name: $antennas antenna violations after the route" }
if {$wiring_faults > 0} { error "$stage_name: $wiring_faults wiring faults after the route" }
