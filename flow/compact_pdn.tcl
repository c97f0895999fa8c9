# ============================================================================
# compact_pdn.tcl
# Power grid of the compact derivative
# ============================================================================
# The core and the banks have release 1.4's grid. The frame RAMs' VDD!
# stripes are only about 39 um tall and their VDDARRAY! stripes about 73 um,
# so their Metal5 straps have a grid of their own, placed from the stripes'
# spans as the instance turns them: a VDD strap on the middle of each VDD!
# span, and the straps of both nets at the same pitch from there.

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

define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe  -grid sram_grid -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Span of each supply pin's stripes from a frame RAM's lower edge, as
# placed: the span that most of its Metal4 stripes share, since a few VDD!
# stripes run the full height
proc supply_spans {inst} {
  set box [$inst getBBox]
  set spans {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set counts {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal4"} continue
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $rect
        dict incr counts [list [expr {([$rect yMin] - [$box yMin]) / double($::pdn_dbu)}] \
                               [expr {([$rect yMax] - [$box yMin]) / double($::pdn_dbu)}]]
      }
    }
    set best {}
    set most 0
    dict for {span count} $counts {
      if {$count > $most} { set best $span; set most $count }
    }
    dict set spans [$mterm getName] $best
  }
  return $spans
}

set pdn_block [ord::get_db_block]
set pdn_dbu   [$pdn_block getDbUnitsPerMicron]
set frame_orients {}
foreach inst [$pdn_block getInsts] {
  if {[[$inst getMaster] getName] ne $frame_master} continue
  if {[dict exists $frame_orients [$inst getOrient]]} continue
  dict set frame_orients [$inst getOrient] $inst
}
dict for {orientation inst} $frame_orients {
  set spans [supply_spans $inst]
  lassign [dict get $spans VDD!] vdd_low vdd_high
  set offset [format %.2f [expr {fmod(($vdd_low + $vdd_high) / 2.0, $frame_m5_pitch)}]]
  puts [format "frame_grid_%s: VDD! %.2f to %.2f, VDDARRAY! %.2f to %.2f um; straps from %.2f um at %.1f um" \
    $orientation $vdd_low $vdd_high {*}[dict get $spans VDDARRAY!] $offset $frame_m5_pitch]
  define_pdn_grid -name frame_grid_$orientation -macro -cells $frame_master -orient $orientation -grid_over_boundary
  add_pdn_stripe  -grid frame_grid_$orientation -layer Metal5 -width $sram_m5_width -pitch $frame_m5_pitch \
    -offset $offset -spacing [expr {$frame_m5_pitch / 2.0 - $sram_m5_width}] -starts_with POWER
  add_pdn_connect -grid frame_grid_$orientation -layers {Metal4 Metal5}
  add_pdn_connect -grid frame_grid_$orientation -layers {Metal5 TopMetal1}
}

pdngen
