# ============================================================================
# synth.tcl
# Synthesis of sundress_tpd at the slow corner
# ============================================================================
# Arguments: output folder, SDC, then the RTL files.

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top sundress_tpd

set pdk_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count 4

# The SRAM view comes last because the first Liberty file sets the units.
read_liberty $cell_lib
read_liberty $sram_lib
set extra_masters {}
if {[info exists ::env(SRAM_MASTERS)]} {
  set extra_masters [lsearch -all -inline -not -exact $::env(SRAM_MASTERS) RM_IHPSG13_2P_512x32_c2_bm_bist]
}
foreach master $extra_masters {
  read_liberty $pdk_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Layout figures from the LEF keep the library's wire load model out.
read_lef -tech $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
foreach master $extra_masters {
  read_lef -library $pdk_ref/sg13g2_sram/lef/$master.lef
}

# Clock gates come only from the wrapper, scan flops only from the scan swap,
# and delay cells only from hold repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_flatten_separator /
set_design_rules -same_polarity

# Modules are kept only to name their cells by unit; logic is still optimised
# across their borders and the netlist is written flat.
set_keep_hierarchy -all -across

# Registers stay one for one with the RTL so that the RTL checks can pair them.
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/sundress_tpd.v

report_design_area
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 10 -digits 3 > $out_dir/synth_paths.rpt
report_wns -max -digits 3
report_tns -max -digits 3
report_wns -max -digits 3 > $out_dir/synth_wns.rpt
report_tns -max -digits 3 >> $out_dir/synth_wns.rpt
