# ============================================================================
# pdn.tcl
# Power grid of the core and the macros
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_sram} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# No Metal5 straps over the cells. Their drop lies in the rails and the rail
# via stacks, which Metal5 straps running along the rails cannot shorten, and
# Metal5 is left to the signals.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# The macros' supply pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe  -grid sram_grid -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

