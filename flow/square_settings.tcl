# ============================================================================
# square_settings.tcl
# Layout settings of the square derivative (REVISION=square, release 2.0)
# ============================================================================
# The derivative runs the low-power revision's flow and settings, and
# changes only what the square outline needs: the outline is derived, not
# frozen, the floorplan is the derivative's own, and the spare grid is
# square.

source flow/lowpower_settings.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is derived from the start utilization of 48%: the standard-cell
# area with every flip-flop counted as its scan twin, over the core less the
# macros, in a square on the site grid. The margin is the other levels'.
set core_frozen      {}
set base_utilization 0.48
set core_aspect      1.0
set core_min_width   0.0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Arrangement of the ten macros (square_floorplan.tcl): pinwheel or columns.
# SQUARE_ARRANGEMENT in the environment picks a candidate for comparison.
set square_arrangement pinwheel
if {[info exists ::env(SQUARE_ARRANGEMENT)] && $::env(SQUARE_ARRANGEMENT) ne ""} {
  set square_arrangement $::env(SQUARE_ARRANGEMENT)
}
# Macros may be turned a quarter, so that a column stands on an edge
set macro_rotation       1
# Gap between the two macros of a row, a column or a back-to-back pair:
# one halo of each
set macro_gap            10.0
# Channel widths: where two pin edges face each other, and where a pinless
# edge stands beside a pin strip
set channel_pins_facing  100.0
set channel_beside_pins  50.0
# Channel between the LLR column's pin edge and the pinwheel's inside pair
set pair_west_channel    150.0
# The SISO region's area is its cells' area, flip-flops as scan twins,
# over this density, which the other levels' region held at the start of
# placement (73% in release 1.3's placement, with the other cells in it)
set siso_region_density  0.72
# Ports stand on both layers of their edge in turn, one track apart along
# the edge, starting this far from the window's pinless end
set port_start_gap       2.0
set port_layers_hor      {Metal3 Metal5}
set port_layers_ver      {Metal2 Metal4}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# A rotated macro's Metal4 supply stripes run horizontally, parallel to
# Metal5, so Metal5 straps of the stripes' width lie over them; the core's
# TopMetal1 straps cross them at the core pitch of 75.6 um, under 100 um.
set sram_stripe_width    4.42

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The counter's two CORRECTED_BITS_HI gates were left on ring_clk's port net
# beside its seven tree buffers, nine loads against the fanout limit of 8
# (run 33), so the clock tree stage puts them behind a buffer of their own.
set clock_root_split     1
set clock_root_buffer    sg13g2_buf_4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The same 55 spare groups on a square grid over the core
set spare_grid_columns   14
set spare_grid_rows      14
