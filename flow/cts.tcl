# ============================================================================
# cts.tcl
# Clock trees with the macro clock pins advanced
# ============================================================================

source flow/setup.tcl
source flow/clock_measure.tcl

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The macro clock pins are asked to run ahead of the registers by a negative
# latency, which the tree builder turns into skew of its own. A latency left
# on the pins would be timed as ideal.
set macro_pins [macro_clock_pins $macro_clock_pins]
# A revision whose frame RAMs are a faster macro gives them an advance of
# their own (frame_clock_advance); none leaves them with a free arrival.
set frame_pins {}
if {[info exists frame_clock_advance]} {
  set frame_pins [get_pins -quiet u_input_buffer/u_llr_ram_*/u_sram/A_CLK]
  set frame_names [lmap pin $frame_pins { get_full_name $pin }]
  set macro_pins [lmap pin $macro_pins { if {[get_full_name $pin] in $frame_names} continue; set pin }]
  if {$frame_clock_advance != 0.0} { set_clock_latency [expr {-$frame_clock_advance}] $frame_pins }
}
set_clock_latency [expr {-$macro_clock_advance}] $macro_pins

build_clock_trees $cts_cluster_size $cts_max_skew $cts_max_slew

# Clock gates that the tree builder leaves on a port's net beside its own
# buffers can take the net over the library's fanout of 8, so a revision
# that sets clock_root_split puts them behind one buffer of the tree's kind.
if {[info exists clock_root_split] && $clock_root_split} {
  foreach clock_port {clk ring_clk} {
    set net   [get_nets -of_objects [get_ports $clock_port]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $cts_cluster_size} continue
    set gates {}
    foreach pin $loads {
      if {![string match clkbuf_* [get_full_name [get_cells -of_objects $pin]]]} { lappend gates $pin }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $gates {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set where [list [expr {$sum_x / [llength $gates] / $dbu}] [expr {$sum_y / [llength $gates] / $dbu}]]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $gates -location $where \
      -buffer_name clkbuf_gates_$clock_port -net_name clknet_gates_$clock_port
    puts "cts: [llength $gates] clock gate pins of $clock_port's net, of [llength $loads] loads, put behind one $clock_root_buffer"
  }
}
join_siso_group
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set register_pins  [register_clock_pins clk]
set register_mean  [mean [arrivals $register_pins]]
set macro_arrivals [arrivals $macro_pins]
set report [open $flow_dir/reports/cts.clock.rpt w]
puts $report [format "register_mean_ns     %.3f" $register_mean]
puts $report [format "register_min_ns      %.3f" [tcl::mathfunc::min {*}[arrivals $register_pins]]]
puts $report [format "register_max_ns      %.3f" [tcl::mathfunc::max {*}[arrivals $register_pins]]]
puts $report [format "macro_mean_ns        %.3f" [mean $macro_arrivals]]
puts $report [format "macro_min_ns         %.3f" [tcl::mathfunc::min {*}$macro_arrivals]]
puts $report [format "macro_max_ns         %.3f" [tcl::mathfunc::max {*}$macro_arrivals]]
puts $report [format "macro_advance_ns     %.3f" [expr {$register_mean - [mean $macro_arrivals]}]]
if {[llength $frame_pins]} {
  puts $report [format "frame_mean_ns        %.3f" [mean [arrivals $frame_pins]]]
  puts $report [format "frame_advance_ns     %.3f" [expr {$register_mean - [mean [arrivals $frame_pins]]}]]
}
close $report
puts [exec cat $flow_dir/reports/cts.clock.rpt]

source flow/checks.tcl
check_supply_pins
check_macros
require_constrained cts
save_stage 4_1_cts

source flow/report.tcl
report_stage cts
