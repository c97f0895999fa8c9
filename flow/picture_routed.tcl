# ============================================================================
# picture_routed.tcl
# Routed layout picture for the README
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $extra_lefs { read_lef $lef }
read_def $::env(FLOW_DIR)/6_final.def

save_image -width 800 $::env(FLOW_DIR)/layout_routed.png
