# ============================================================================
# scan_swap.tcl
# Flip-flops replaced by their scan twins
# ============================================================================

set defer_constraints 1
source flow/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each flop is rebuilt on its twin under the same name, with every net and its
# group kept. SCE takes scan_en. SCD takes the flop's own Q until the chains
# are stitched by location after the first placement, which keeps the shift
# path closed and out of functional timing.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $old_master]} continue

  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $old_master]] $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [dict get $nets Q]
  if {$group ne "NULL"} { $group addInst $inst }
  incr swapped
}

global_connect
puts "scan_swap: $swapped flip-flops"

read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Flops per clock, for the split into eight core chains and one ring chain.
set report [open $flow_dir/reports/scan_swap.rpt w]
puts $report "scan_flops $swapped"
foreach clock {clk ring_clk} {
  set count [llength [all_registers -clock $clock -edge_triggered]]
  puts $report "flops_on_$clock $count"
}
close $report

source flow/checks.tcl
check_supply_pins
require_constrained scan
save_stage 2_scan
