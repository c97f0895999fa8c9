# ============================================================================
# settings.tcl
# Layout settings of sundress_tpd by stage
# ============================================================================

set design_top   sundress_tpd
set flow_dir     $::env(FLOW_DIR)
set thread_count 4

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set pdk_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The technology and cell LEF come from the kit's place-and-route platform,
# which sign-off reads too; the SRAM's only from the kit.
set tech_lef     $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set cell_lef     $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set sram_lef     $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
# Cell timing views from the platform too, because sign-off times with those
# and the kit's own copies are another revision with other hold tables.
set cell_lib     $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib     $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set sram_master  RM_IHPSG13_2P_512x32_c2_bm_bist

set corner_cell_libs [dict create \
  slow $cell_lib \
  fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set corner_sram_libs [dict create \
  slow $sram_lib \
  fast $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]

# Other SRAM masters of the netlist, which the Makefile names in SRAM_MASTERS
set extra_masters {}
if {[info exists ::env(SRAM_MASTERS)]} {
  set extra_masters [lsearch -all -inline -not -exact $::env(SRAM_MASTERS) $sram_master]
}
set extra_lefs [lmap master $extra_masters { string cat $pdk_ref/sg13g2_sram/lef/ $master .lef }]
proc extra_sram_libs {corner} {
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  lmap master $::extra_masters { string cat $::pdk_ref/sg13g2_sram/lib/ $master _ $suffix .lib }
}
set site_name    CoreSite
set sdc_file     constraints/func.sdc

set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Target utilization of the base revision. The final revision adds about 8%
# of logic and must start at 48% in the same outline, so the base aims at
# 48 / 1.08.
set base_utilization 0.444
set core_aspect      1.6
set core_min_width   2100.0
set core_margin      10.0

# Frozen outline in um (core width and height), from the final revision's
# measured area at 48% and an aspect of 1.6 on the site grid (354 rows). Both
# revisions keep it.
set core_frozen {2143.20 1338.12}

# Macro halo, and the strip along each pin edge that is kept for the
# capture, address and write registers.
set macro_halo       5.0
set pin_strip        20.0
set siso_side_gap    10.0
# Routing channels between the core's west and east edges and the middle
# row of macros. The nets between the northern and southern channels that
# pass the middle row at the edges overflowed the 10 um die margin by up to
# 18 tracks a global-route cell (run 05). In the west, the input buffer's
# 96 read and write data bits must cross, and the final revision needed 17
# tracks more than a 20 um channel gives.
set edge_channel_west 30.0
set edge_channel_east 20.0


# Units whose cells the SISO region holds. The crossbar's rotators are left
# free to sit at the region's sides where the buses arrive, because inside
# it their nets crowded the region's south-west corner.
set siso_region_units {u_component_siso}

# ----------------------------------------------------------------------------
# Tracks, layers and pins
# ----------------------------------------------------------------------------
set track_pitch_x    0.48
set track_pitch_y    0.42
set signal_layers    Metal1-Metal5
set pin_layer_hor    Metal3
set pin_layer_ver    Metal4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width       0.44
set strap_tm1_width  2.2
set strap_tm1_pitch  75.6
set strap_tm1_offset 13.6
set sram_m5_width    3.0
set sram_m5_pitch    40.0
set sram_m5_offset   20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Spare cells, about 1% of the final revision's cells in groups of seven,
# on a grid of points over the core away from the macros
set spare_groups        55
set spare_grid_columns  16
set spare_grid_rows     12

set place_density    0.60
set place_seed       1
set dpl_thread_count 8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The cluster size keeps every tree net within the library's fanout of 8.
# The macro clock pins run this much ahead of the registers' mean arrival,
# to gain read time and hold margin at the macro inputs.
set cts_cluster_size     8
set cts_max_skew         0.10
set cts_max_slew         0.10
# The tree builder overshoots the advance that it is given by about 0.25 ns
# at the slow corner, so 0.35 asks for the planned 0.5 ns.
set macro_clock_advance  0.35
set macro_clock_pins     {A_CLK B_CLK}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Slew and load limits are kept 10% in hand, because sign-off's extraction
# reads some nets a few percent heavier than the flow's.
set design_margin        10
set hold_margin          0.10
set routed_hold_margin   0.08
# Sign-off's slow corner takes the maximum RC rules, which read long wire
# paths with weak repeaters up to 0.55 ns later than the flow's nominal
# extraction.
set routed_setup_margin  0.70
# Under the slow library's own limits of 0.3 pF and 2.507 ns, by the 15%
# that sign-off's maximum RC rules read a long net heavier
set routed_max_capacitance 0.255
set routed_max_transition  2.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set grt_adjust {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Rip-up rounds of global routing. At the default of 50 the overflow was
# still falling by about 5 tracks a round (run 06).
set grt_iterations 200

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
set drt_thread_count 8
set antenna_cell     sg13g2_antennanp
set antenna_margin   30
set antenna_rounds   3
set fill_cells       {sg13g2_fill_1 sg13g2_fill_2}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Timed on sign-off's own parasitics, so the margins only cover the wires of
# the new cells, which are estimated until the next extraction.
set eco_setup_margin     0.08
set eco_hold_margin      0.04
# Ends still below this hold slack after the repair get a delay cell, where
# their slow-corner setup slack exceeds the room given.
set eco_hold_floor       0.02
set eco_hold_setup_room  1.0
set eco_hold_cell        sg13g2_dlygate4sd1_1
set eco_slew_margin      10
set eco_cap_margin       10
set eco_port_buffer      sg13g2_buf_2
set eco_corner_spefs     {slow slow_1p08V_125C fast fast_1p32V_m40C}
