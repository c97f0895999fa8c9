# ============================================================================
# handoff.tcl
# Timing view of the signed-off layout at one corner
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)

# ----------------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------------
# With several corners loaded the written view takes the slow clock-to-output
# at every corner, so each corner gets a session of its own.
dict set corner_cell_libs typ $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
dict set corner_sram_libs typ $pdk_ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
set corner_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
set corner_name  [dict get $corner_names $corner]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $extra_lefs { read_lef $lef }
read_liberty [dict get $corner_cell_libs $corner]
read_liberty [dict get $corner_sram_libs $corner]
foreach lib [extra_sram_libs $corner] { read_liberty $lib }
read_db $::env(HANDOFF_LAYOUT)

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The port budgets count from the built tree's mean arrival, which the
# constraints read once, so the SPEF goes in before them and again after.
# The constraints leave out the port drivers, which the view would otherwise
# count into every arc.
set spef $::env(HANDOFF_SPEF_DIR)/$corner_name.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $spef

report_checks -path_delay max -format end -group_path_count 5 > $handoff_dir/reports/$corner.setup.rpt
report_checks -path_delay min -format end -group_path_count 5 > $handoff_dir/reports/$corner.hold.rpt
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design_top}_$corner_name $handoff_dir/${design_top}_$corner_name.lib
