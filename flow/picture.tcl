# ============================================================================
# picture.tcl
# Placed layout picture for the README
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $extra_lefs { read_lef $lef }
read_def $::env(FLOW_DIR)/3_place.def

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 600 $::env(FLOW_DIR)/sundress_tpd.png
