# ============================================================================
# counter_clock_hold.tcl
# Hold of the old sinks on clock nets that gained a load
# ============================================================================
# A new leaf buffer on a clock net loads the net and moves the clock of the
# sinks that were there, so the hold of every old register below each such
# net is read on sign-off's parasitics, one corner a session.

source flow/counter_settings.tcl
set_thread_count $thread_count
set corner $::env(CORNER)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $corner_cell_libs $corner]
read_liberty [dict get $corner_sram_libs $corner]
read_def $flow_dir/9_counter/6_final.def
set ::clock_tree_built 1
read_sdc $sdc_file
set spef [expr {$corner eq "fast" ? "fast_1p32V_m40C" : "slow_1p08V_125C"}]
read_spef $::env(COUNTER_SPEF_DIR)/$spef.spef
read_sdc $sdc_file
read_spef $::env(COUNTER_SPEF_DIR)/$spef.spef

set block [ord::get_db_block]
set new_names [dict create]
set handle [open $flow_dir/9_counter/new_cells_routed.txt]
foreach name [split [string trim [read $handle]] "\n"] { dict set new_names [[$block findInst $name] getName] 1 }
close $handle

# Parents of the new clock leaves, from the patch's report
set parents {}
set handle [open $flow_dir/9_counter/patch.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^clock .* parent (\S+) sinks} $line -> parent] && ![string match counter_* $parent]} { lappend parents $parent }
}
close $handle
set parents [lsort -unique $parents]

# Old registers below a net, through the tree's buffers and clock gates
proc old_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] || $master eq "sg13g2_slgcp_1"} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[old_sinks [$out getNet]] }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![dict exists $::new_names [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set out [open $flow_dir/reports/counter_clock_hold_$corner.rpt w]
puts $out [format "%-58s %6s %10s  %s" parent sinks hold_ns worst_end]
set worst_all 1e9
foreach parent $parents {
  set net [$block findNet $parent]
  if {$net eq "NULL"} { error "counter_clock_hold: no net $parent" }
  set ends {}
  foreach inst [old_sinks $net] {
    foreach pin {D SCD} {
      if {[$inst findITerm $pin] ne "NULL"} { lappend ends [get_pins -quiet "[$inst getName]/$pin"] }
    }
  }
  set ends [concat {*}$ends]
  if {![llength $ends]} { error "counter_clock_hold: no old register below $parent" }
  set path [lindex [find_timing_paths -path_delay min -to $ends -group_path_count 1] 0]
  set slack [get_property $path slack]
  set worst_all [expr {min($worst_all, $slack)}]
  puts $out [format "%-58s %6d %10.3f  %s" $parent [expr {[llength $ends]}] $slack \
    [get_full_name [get_property $path endpoint]]]
}
puts $out [format "worst hold of the old sinks at the %s corner: %.3f ns" $corner $worst_all]
close $out
puts "counter_clock_hold: [llength $parents] clock nets, worst hold $worst_all ns at the $corner corner"
if {$worst_all < 0} { error "counter_clock_hold: an old sink misses hold" }
