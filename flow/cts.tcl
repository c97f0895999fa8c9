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
set_clock_latency [expr {-$macro_clock_advance}] $macro_pins

build_clock_trees $cts_cluster_size $cts_max_skew $cts_max_slew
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
close $report
puts [exec cat $flow_dir/reports/cts.clock.rpt]

source flow/checks.tcl
check_supply_pins
check_macros
require_constrained cts
save_stage 4_1_cts

source flow/report.tcl
report_stage cts
