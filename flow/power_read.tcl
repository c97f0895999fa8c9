# ============================================================================
# power_read.tcl
# Workload power of a stage's database at the typical corner, on the
# stage's wire estimates
# ============================================================================
# A read before routing, to compare floorplans and stages: the nets keep
# the switching activity that sign-off's workload run gave the named nets
# of a signed-off level of the same RTL (POWER_ACTIVITY), and the rest take
# what the tool propagates from them. Before the clock tree is built the
# clocks are ideal, so the tree's buffers and wires are not in the figure.

if {[info exists ::env(FLOW_SETTINGS_FILE)] && $::env(FLOW_SETTINGS_FILE) ne ""} {
  source $::env(FLOW_SETTINGS_FILE)
} else {
  source flow/settings.tcl
}
source $::env(PNR_HOOKS)
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $extra_lefs { read_lef $lef }
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
foreach lib [extra_sram_libs typ] { read_liberty $lib }
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists wire_rc_fit] && $wire_rc_fit ne ""} { source $wire_rc_fit }
# After the clock tree (POWER_READ_PROPAGATED=1) the clocks propagate
set ::clock_tree_built [expr {[info exists ::env(POWER_READ_PROPAGATED)] && $::env(POWER_READ_PROPAGATED)}]
read_sdc $sdc_file
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

# Activity of the named nets, in transitions a second and the share of
# time at 1
# Sign-off names a cell pin as INSTANCE.PIN; the output pins carry the
# activity, which the tool propagates to the loads.
set matched 0
set missed 0
set handle [open $::env(POWER_ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} continue
  # Per clock period of clk
  set activity [expr {$rate * 8.47e-9}]
  if {[regexp {^(.+)\.([^./]+)$} $name -> inst pin_name]} {
    # Hierarchy is joined by dots too, and the flat netlist escapes it
    set pin [get_pins -quiet "[string map {. \\/} $inst]/$pin_name"]
    if {$pin eq ""} { set pin [get_pins -quiet "[string map {. /} $inst]/$pin_name"] }
    if {$pin eq ""} { incr missed; continue }
    if {[get_property $pin direction] ne "output"} continue
    set_power_activity -pins $pin -activity $activity -duty $duty
    incr matched
  } elseif {[llength [get_ports -quiet -filter "direction == input" $name]] && $name ni {clk ring_clk}} {
    set_power_activity -input_ports [get_ports $name] -activity $activity -duty $duty
    incr matched
  }
}
close $handle
puts "power_read: activity on $matched output pins and ports, $missed pin names not in this netlist"

set report $::env(FLOW_DIR)/reports/$::env(POWER_READ_NAME).power.rpt
report_power -digits 4 > $report
puts [exec cat $report]
