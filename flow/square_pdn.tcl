# ============================================================================
# square_pdn.tcl
# Power grid of the square derivative: core, unrotated and rotated macros
# ============================================================================
# The core grid is the other levels': Metal1 rails and TopMetal1 straps,
# with no Metal5 straps over the cells, so none crosses a macro column. An
# unrotated macro's Metal4 supply stripes run upright and Metal5 straps
# cross them, as in the other levels. A rotated macro's stripes run
# horizontally, parallel to Metal5, so Metal5 straps of the stripes' width
# lie over each stripe of one orientation's macros, and the core's
# TopMetal1 straps, 75.6 um apart, cross them.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_sram} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Macros by orientation, found by query: each orientation's grid takes the
# macros of that orientation
set pdn_block [ord::get_db_block]
set pdn_dbu   [$pdn_block getDbUnitsPerMicron]
set upright {}
set rotated {}
foreach inst [$pdn_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] in {R0 R180 MX MY}} {
    if {[$inst getOrient] ni $upright} { lappend upright [$inst getOrient] }
  } else {
    dict lappend rotated [$inst getOrient] $inst
  }
}

if {[llength $upright]} {
  define_pdn_grid -name sram_grid -macro -cells $sram_master -orient $upright -grid_over_boundary
  add_pdn_stripe  -grid sram_grid -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
  add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
}

# For each orientation, the offset of the lowest supply stripe from the
# macro's lower edge, and the stripe pitch, read from the first macro's
# Metal4 pin shapes as the instance turns them
dict for {orientation names} $rotated {
  set inst [lindex $names 0]
  set box  [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal4"} continue
        # The macro's own coordinates, turned as the instance is
        set transform [$inst getTransform]
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        lappend edges [list [expr {[$rect yMin] - [$box yMin]}] $type]
      }
    }
  }
  set edges [lsort -unique -integer -index 0 $edges]
  # The grid's offset places a strap's centre line, on the lowest stripe;
  # the next stripe of the same net gives the pitch.
  lassign [lindex $edges 0] lowest first_type
  set offset [expr {$lowest / double($pdn_dbu) + $sram_stripe_width / 2.0}]
  set next [lsearch -index 1 -start 1 $edges $first_type]
  set pitch  [expr {([lindex $edges $next 0] - $lowest) / double($pdn_dbu)}]
  puts [format "sram_grid_%s: straps from %s centred %.3f um from the lower edge at a pitch of %.3f um" $orientation $first_type $offset $pitch]
  define_pdn_grid -name sram_grid_$orientation -macro -cells $sram_master -orient $orientation -grid_over_boundary
  add_pdn_stripe  -grid sram_grid_$orientation -layer Metal5 -width $sram_stripe_width -pitch $pitch \
    -offset $offset -spacing [expr {$pitch / 2.0 - $sram_stripe_width}] -starts_with $first_type
  add_pdn_connect -grid sram_grid_$orientation -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_grid_$orientation -layers {Metal5 TopMetal1}
}

pdngen
