# ============================================================================
# fast_wire_rc.tcl
# Wire estimates of the speed grade fitted to sign-off's extraction
# ============================================================================
# Sourced after the platform's setRC.tcl. Sign-off extracts every via cut at
# the kit's 20 ohm (TopVia1 4, TopVia2 2.2) and scales capacitance by 1.12
# at the slow corner and 0.88 at the fast one. The platform estimates vias at
# 2 ohm and capacitance unscaled, so its global-route estimates of the
# grade's first layout read 0.53 of sign-off's resistance (median over
# 12,612 nets of more than 50 ohm, 0.46 on clock nets). Vias at 9 and 11 ohm
# gave 0.85 and 1.14 of it (run 13), so they are estimated at 10 ohm; the
# capacitance takes sign-off's factors by corner.

set fast_via_resistance {Via1 10.0e-3 Via2 10.0e-3 Via3 10.0e-3 Via4 10.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}
set fast_cap_factor     [dict create slow 1.12 fast 0.88]

# Layer values as the platform sets them, scaled for each corner loaded
set corners [expr {[info exists ::timing_corners] ? $::timing_corners : {slow}}]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $handle]
close $handle
foreach corner $corners {
  set option [expr {[info exists ::timing_corners] ? [list -corner $corner] : {}}]
  set factor [dict get $fast_cap_factor $corner]
  foreach {- layer r c} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $platform_rc] {
    set_layer_rc {*}$option -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
  }
  foreach {via r} $fast_via_resistance {
    set_layer_rc {*}$option -via $via -resistance $r
  }
}
foreach {- kind r c} [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $platform_rc] {
  set_wire_rc -$kind -resistance $r -capacitance [expr {$c * [dict get $fast_cap_factor slow]}]
}
