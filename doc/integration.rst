.. ===========================================================================
.. integration.rst
.. Integration notes of the SUNDRESS-TPD block
.. ===========================================================================

===================================
SUNDRESS-TPD Integration Notes
===================================

SUNDRESS-TPD is delivered as a hardened block (``sundress_tpd``) on IHP
SG13G2. It is implemented flat and contains ten SRAM macros and two clock
domains. The chip places it as a black box from its abstract and times it
from its Liberty views.

Release 1.0 is the final revision. It adds to the base revision an
uncorrected-frame flag in bit 25 of the decision output and two quality
counters on the register ring. Either revision fits the same place in the
chip, because both have the same outline, macro placement, pins and
constraints. The base revision is described beside the final one wherever
they differ. Release 1.1, the metal revision, changes release 1.0's layout
in the metal and via layers alone, and section 10 gives what differs.
Release 1.2 is a speed grade of release 1.1 at 125 MHz, laid out anew in the
same outline and pins, and section 11 gives what differs. Releases 1.3
and 1.4 follow in sections 12 and 13. Release 2.0 is release 1.4 laid out
anew in a square outline of the same area, with its own pin positions on
the same edges, and section 14 gives what differs. Release 3.0 is release
1.4 with single-port frame RAMs, laid out anew in a smaller die of the same
width, and section 15 gives what differs.

Where no other run is named, the layout figures of this note come from the
signed-off layouts of both revisions, built from the flow of commit e5657f3:
run 07 for the final revision and run 08 for the base revision. Both gave
SIGNOFF PASS, the final revision with +0.105 ns of setup and +0.035 ns of
hold slack, the base with +0.141 ns and +0.038 ns.

1. Hand-off
===========

1.1 Revisions
-------------

The two revisions are compared in the table below. Both are built by the same
flow and scripts, each from its own design file.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Final revision (release 1.0)
     - Base revision
   * - RTL
     - ``rtl/`` with the seven units of ``rtl/drop``
     - ``rtl/``
   * - Design file
     - ``design_drop.json``
     - ``design.json``
   * - Sign-off configuration
     - ``signoff/sundress_tpd_drop.toml``
     - ``signoff/sundress_tpd.toml``
   * - Layout
     - ``build/flow_drop``
     - ``build/flow``
   * - Hand-off views
     - ``build/handoff_drop``, from ``make REVISION=drop handoff``
     - ``build/handoff``, from ``make handoff``
   * - IDENT
     - 0x7D02
     - 0x7D01
   * - Bit 25 of ``hd_out_data``
     - uncorrected-frame flag on each frame's last beat (section 9.1)
     - always 0
   * - Ring registers 0x10 and 0x11
     - CORRECTED_BITS and FAILED_FRAMES (section 9.2)
     - read 0
   * - Cells after synthesis
     - 38,334
     - 36,601
   * - Utilization at the start of placement
     - 48.1%
     - 43.6%
   * - Scan flip-flops
     - 5,764
     - 4,913

The cell counts are those of the specification (section 10.3), and the
utilization is read from each layout's floorplan.

1.2 Contents
------------

``make REVISION=drop handoff`` writes the final revision's views into
``build/handoff_drop/``, and ``make handoff`` writes the base revision's into
``build/handoff/``. Both folders hold the files listed in the table below.
The views of both revisions name the block ``sundress_tpd``, and the chip
reads the views of one revision at a time.

====================================  =========================================
File                                  Contents
====================================  =========================================
``sundress_tpd.gds``                  layout after the ECO stage, cells and
                                      macros merged
``sundress_tpd.lef``                  abstract: size, pins, blockages
``sundress_tpd.v``                    final netlist without supply pins
``sundress_tpd_slow_1p08V_125C.lib``  timing view, slow corner
``sundress_tpd_fast_1p32V_m40C.lib``  timing view, fast corner
``sundress_tpd_typ_1p20V_25C.lib``    timing view, typical corner
``sundress_tpd_<corner>.spef``        extracted parasitics of each corner
``sdc/func.sdc``, ``sdc/shift.sdc``   the block's own constraints by mode
``sdc/crossings.sdc``                 crossing bounds, read by both modes
``sdc/<mode>.written.sdc``            each mode's constraints as the timer
                                      reads them on the final layout
``scan_chains.txt``                   the scan chains, flop by flop, in shift
                                      order (section 7)
``check.log``                         result of the view check (section 1.4)
====================================  =========================================

1.3 Build
---------

The views are written from the layout after the ECO stage
(``build/flow_drop/7_eco`` for the final revision) and from the SPEF that the
revision's full sign-off extracted from it. ``make signoff-drop``
(``make signoff`` for the base revision) must have passed first, because the
hand-off never rebuilds the layout. The sign-off run that supplies the SPEF is set by
``HANDOFF_SPEF_DIR``. By default it is
``build/signoff/full_drop/parasitics`` for the final revision and
``build/signoff/full/parasitics`` for the base.

Make copies the GDS, the SPEF and the constraints, and writes the other views
with the scripts given in the table below.

==================================  ==========================================
Script                              Views
==================================  ==========================================
``flow/handoff_abstract.tcl``       abstract LEF and netlist
``flow/handoff.tcl``                one timing view, run once per corner
``flow/handoff_constraints.tcl``    one mode's written constraints, run once
                                    per mode
``flow/handoff_check.py``           the check of section 1.4
==================================  ==========================================

Each timing view is written in a session of its own, with only that corner's
cell and SRAM libraries loaded, because a session with several corners
writes the slow clock-to-output into every view. The functional constraints
are read with the clock trees built, so the port budgets count from the mean
clock arrival at the registers. The port driving cells are left out for the
views, because the view would otherwise add the driver's delay to every arc.
The views therefore describe the functional mode only. Shift timing is
covered by the block's own sign-off.

The abstract blocks Metal1 to Metal5 over the whole die. TopMetal1 carries
only the supply pins, so it is not blocked.

1.4 Checks
----------

The hand-off fails unless the checks in the table below pass.

=================================  ============================================
Check                              Rule
=================================  ============================================
Pins of the abstract               same names and directions as the netlist's
                                   ports
Supply pins                        one power and one ground pin, on TopMetal1
                                   alone
Blockages                          Metal1 to Metal5
Size                               the abstract's size equals the die
Pins of each timing view           same names and directions as the netlist's
                                   ports
Arcs of each timing view           ``clk`` and ``ring_clk`` are clocks, every
                                   clocked input has setup and hold arcs
                                   (setup only for ``rst_n`` and
                                   ``ring_rst_n``), and every output has a
                                   clock-to-output arc
=================================  ============================================

``scan_en`` and ``test_mode`` carry no arcs, because they are held at 0 in
the functional mode.

2. Outline and pins
===================

2.1 Outline
-----------

The outline was frozen from the final revision's area (specification section
9.4) and is the same in both revisions. The final revision's sign-off holds
its outline, pins and pin order to the base revision's floorplan. The
outline is given in the table below. Coordinates are in um, from the lower
left corner of the die, with the block unrotated.

======================================  ======================================
Figure                                  Value
======================================  ======================================
Die                                     2,163.36 by 1,360.80 (2.944 mm2)
Core                                    2,143.20 by 1,338.12, from
                                        (10.08, 11.34) to (2,153.28, 1,349.46)
Rows                                    354, of 3.78 um on sites of 0.48 um
Signal routing                          Metal1 to Metal5
Supply pins                             TopMetal1 (section 3)
Left free for the chip                  TopMetal2
======================================  ======================================

2.2 Macros
----------

The block contains ten ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros, each
685.49 um by 219.77 um and two-port with 512 words of 32 bits. They are
placed as given in the table below, in the DEF's orientations, and are the
same in both revisions.

=====================================  ==================  ===========  =========
Instance                               Lower left (um)     Orientation  Pins face
=====================================  ==================  ===========  =========
``u_cube_store/u_bank_0/u_sram``       10.08, 1,126.44     N            south
``u_cube_store/u_bank_1/u_sram``       705.60, 1,126.44    N            south
``u_cube_store/u_bank_2/u_sram``       1,467.36, 1,126.44  N            south
``u_input_buffer/u_llr_ram_0/u_sram``  40.32, 685.40       FS           north
``u_cube_store/u_bank_6/u_sram``       1,447.20, 685.40    FS           north
``u_input_buffer/u_llr_ram_1/u_sram``  40.32, 455.63       N            south
``u_cube_store/u_bank_7/u_sram``       1,447.20, 455.63    N            south
``u_cube_store/u_bank_3/u_sram``       10.08, 11.34        FS           north
``u_cube_store/u_bank_4/u_sram``       705.60, 11.34       FS           north
``u_cube_store/u_bank_5/u_sram``       1,467.36, 11.34     FS           north
=====================================  ==================  ===========  =========

The middle row stands 30.24 um off the core's west edge and 20.59 um off its
east edge. These edge channels carry the nets that pass the middle row
between the northern and southern channels, and placement blockages keep
them free of cells (run 06). The SISO region spans (735.81, 251.11) to
(1,437.20, 1,106.44) between the middle pairs.

The built-in self-test ports of the macros are tied off, so the block gives
no access to the self-test. The merged GDS holds the layouts of the macros.

2.3 Pins
--------

The 158 signal pins lie on the die edge where no macro covers it, as given in
the table below. Each pin is 0.20 um wide and reaches 0.72 um in from the die
edge. The pins of the west and east edges stand on Metal3 at 0.84 um or a
multiple of it, and those of the north and south edges on Metal4 at 0.96 um
or a multiple of it. Spans are of the pin centres.

==========  ========  ================================================  =====  =====================
Edge        Layer     Ports                                             Pins   Span (um)
==========  ========  ================================================  =====  =====================
West        Metal3    ``llr_in_valid``, ``llr_in_first``,               35     y 925.26 to 966.42
                      ``llr_in_data``, ``llr_in_ready``
East        Metal3    ``hd_out_valid``, ``hd_out_data``                 33     y 280.14 to 435.54
North       Metal4    ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,  68     x 1,399.20 to 1,467.36
                      ``ring_in_data``, ``ring_out_valid``,
                      ``ring_out_data``
South       Metal4    ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,   22     x 1,391.52 to 1,466.40
                      ``scan_in``, ``scan_out``
==========  ========  ================================================  =====  =====================

The LLR input stands at the west end of the northern channel and the
decisions at the east end of the southern channel. The ring pins fill the gap
between ``u_bank_1`` and ``u_bank_2``, and the clock, reset and scan pins the
gap between ``u_bank_4`` and ``u_bank_5``.

The base revision's floorplan places the pins and writes them to
``build/flow/pins.tcl``, and the final revision's floorplan places them from
that file. The routed DEFs of the two revisions hold the same pins. A pin map
taken from run 05's layout is out of date, because the pins moved when the
edge channels were added.

2.4 Pin order
-------------

The pins along each edge are given in the tables below, the west and east
edges from south to north and the north and south edges from west to east.
The pin placer ordered them by wire length, so no bus is in bit order. The
abstract gives the exact shapes.

The west edge holds the LLR input, as given in the table below.

===================  ======  ==========
Port                 Dir     y (um)
===================  ======  ==========
``llr_in_data[0]``   in      925.26
``llr_in_data[11]``  in      926.10
``llr_in_data[10]``  in      926.94
``llr_in_data[12]``  in      927.78
``llr_in_data[13]``  in      928.62
``llr_in_data[14]``  in      929.46
``llr_in_data[21]``  in      930.30
``llr_in_data[15]``  in      931.14
``llr_in_data[20]``  in      931.98
``llr_in_data[17]``  in      932.82
``llr_in_data[31]``  in      933.66
``llr_in_data[28]``  in      934.50
``llr_in_data[16]``  in      935.34
``llr_in_data[19]``  in      936.18
``llr_in_data[23]``  in      937.02
``llr_in_data[22]``  in      937.86
``llr_in_data[29]``  in      938.70
``llr_in_data[25]``  in      939.54
``llr_in_data[27]``  in      940.38
``llr_in_data[24]``  in      941.22
``llr_in_data[26]``  in      942.06
``llr_in_data[30]``  in      942.90
``llr_in_data[18]``  in      943.74
``llr_in_data[1]``   in      944.58
``llr_in_data[2]``   in      945.42
``llr_in_data[6]``   in      946.26
``llr_in_data[8]``   in      947.10
``llr_in_data[4]``   in      947.94
``llr_in_data[7]``   in      948.78
``llr_in_data[9]``   in      949.62
``llr_in_data[5]``   in      950.46
``llr_in_data[3]``   in      951.30
``llr_in_first``     in      952.14
``llr_in_valid``     in      964.74
``llr_in_ready``     out     966.42
===================  ======  ==========

The east edge holds the decision output, as given in the table below.

===================  ======  ==========
Port                 Dir     y (um)
===================  ======  ==========
``hd_out_data[3]``   out     280.14
``hd_out_data[2]``   out     285.18
``hd_out_data[1]``   out     299.46
``hd_out_data[0]``   out     301.98
``hd_out_data[5]``   out     319.62
``hd_out_data[4]``   out     374.22
``hd_out_data[31]``  out     399.42
``hd_out_data[28]``  out     400.26
``hd_out_data[30]``  out     407.82
``hd_out_data[25]``  out     411.18
``hd_out_data[7]``   out     414.54
``hd_out_data[6]``   out     416.22
``hd_out_data[29]``  out     418.74
``hd_out_data[27]``  out     419.58
``hd_out_data[24]``  out     420.42
``hd_out_data[26]``  out     421.26
``hd_out_data[17]``  out     422.10
``hd_out_valid``     out     422.94
``hd_out_data[23]``  out     423.78
``hd_out_data[18]``  out     424.62
``hd_out_data[19]``  out     425.46
``hd_out_data[16]``  out     426.30
``hd_out_data[21]``  out     427.14
``hd_out_data[20]``  out     427.98
``hd_out_data[22]``  out     428.82
``hd_out_data[11]``  out     429.66
``hd_out_data[10]``  out     430.50
``hd_out_data[12]``  out     431.34
``hd_out_data[13]``  out     432.18
``hd_out_data[15]``  out     433.02
``hd_out_data[8]``   out     433.86
``hd_out_data[14]``  out     434.70
``hd_out_data[9]``   out     435.54
===================  ======  ==========

The north edge holds the register ring, as given in the table below.

=====================  ======  ==========
Port                   Dir     x (um)
=====================  ======  ==========
``ring_in_data[20]``   in      1,399.20
``ring_in_data[21]``   in      1,400.16
``ring_in_data[22]``   in      1,401.12
``ring_in_data[23]``   in      1,403.04
``ring_clk``           in      1,404.00
``ring_in_data[16]``   in      1,404.96
``ring_in_data[17]``   in      1,405.92
``ring_in_data[18]``   in      1,406.88
``ring_out_data[20]``  out     1,407.84
``ring_out_data[21]``  out     1,408.80
``ring_out_data[22]``  out     1,409.76
``ring_out_data[4]``   out     1,410.72
``ring_out_data[3]``   out     1,411.68
``ring_out_data[10]``  out     1,412.64
``ring_out_data[5]``   out     1,413.60
``ring_out_data[2]``   out     1,414.56
``ring_in_data[3]``    in      1,415.52
``ring_out_data[23]``  out     1,416.48
``ring_out_data[16]``  out     1,417.44
``ring_in_data[19]``   in      1,418.40
``ring_in_data[4]``    in      1,419.36
``ring_in_data[5]``    in      1,420.32
``ring_in_data[2]``    in      1,421.28
``ring_in_valid``      in      1,422.24
``ring_in_data[31]``   in      1,423.20
``ring_in_data[13]``   in      1,424.16
``ring_out_data[18]``  out     1,425.12
``ring_out_data[17]``  out     1,426.08
``ring_in_data[10]``   in      1,427.04
``ring_in_data[30]``   in      1,428.00
``ring_out_valid``     out     1,428.96
``ring_out_data[19]``  out     1,429.92
``ring_in_data[6]``    in      1,430.88
``ring_out_data[7]``   out     1,431.84
``ring_in_data[7]``    in      1,432.80
``ring_out_data[6]``   out     1,433.76
``ring_out_data[31]``  out     1,434.72
``ring_in_data[29]``   in      1,435.68
``ring_in_data[9]``    in      1,436.64
``ring_in_data[27]``   in      1,437.60
``ring_in_data[12]``   in      1,438.56
``ring_in_data[1]``    in      1,439.52
``ring_out_data[30]``  out     1,440.48
``ring_out_data[13]``  out     1,441.44
``ring_in_data[14]``   in      1,442.40
``ring_in_data[28]``   in      1,443.36
``ring_in_data[0]``    in      1,444.32
``ring_in_data[11]``   in      1,445.28
``ring_in_data[15]``   in      1,446.24
``ring_in_data[26]``   in      1,447.20
``ring_in_data[8]``    in      1,448.16
``ring_out_data[14]``  out     1,449.12
``ring_in_data[24]``   in      1,450.08
``ring_out_data[27]``  out     1,451.04
``ring_out_data[29]``  out     1,452.00
``ring_out_data[9]``   out     1,452.96
``ring_rst_n``         in      1,453.92
``ring_out_data[28]``  out     1,454.88
``ring_out_data[1]``   out     1,455.84
``ring_in_data[25]``   in      1,456.80
``ring_out_data[26]``  out     1,457.76
``ring_out_data[0]``   out     1,458.72
``ring_out_data[15]``  out     1,459.68
``ring_out_data[24]``  out     1,461.60
``ring_out_data[8]``   out     1,464.48
``ring_out_data[11]``  out     1,465.44
``ring_out_data[12]``  out     1,466.40
``ring_out_data[25]``  out     1,467.36
=====================  ======  ==========

The south edge holds the clock, the core reset and the scan ports, as given
in the table below.

===============  ======  ==========
Port             Dir     x (um)
===============  ======  ==========
``clk``          in      1,391.52
``scan_en``      in      1,392.48
``scan_out[0]``  out     1,441.44
``scan_out[1]``  out     1,442.40
``scan_out[2]``  out     1,443.36
``scan_out[3]``  out     1,444.32
``scan_out[4]``  out     1,445.28
``scan_out[5]``  out     1,446.24
``scan_out[6]``  out     1,448.16
``scan_out[7]``  out     1,449.12
``scan_out[8]``  out     1,451.04
``test_mode``    in      1,452.96
``scan_in[0]``   in      1,453.92
``scan_in[1]``   in      1,454.88
``scan_in[2]``   in      1,455.84
``rst_n``        in      1,459.68
``scan_in[3]``   in      1,461.60
``scan_in[4]``   in      1,462.56
``scan_in[5]``   in      1,463.52
``scan_in[6]``   in      1,464.48
``scan_in[7]``   in      1,465.44
``scan_in[8]``   in      1,466.40
===============  ======  ==========

3. Supplies
===========

The block has one supply net and one ground net. Their pins are the upright
TopMetal1 straps of its grid, 2.2 um wide at a pitch of 75.6 um per net, given
in the table below with their centres.

=======  ======  ===============================  ===============  ======================
Pin      Use     Straps, y (um)                   x (um)           Macro pins joined
=======  ======  ===============================  ===============  ======================
``VDD``  power   28, 11.12 to 1,349.68            61.48 to         ``VDD!``, ``VDDARRAY!``
                                                  2,102.68
                 2, 445.41 to 915.39, in the      17.42 and
                 channels beside the middle row   2,149.22
``VSS``  ground  29, 11.12 to 1,349.68 (10.71     23.68 to         ``VSS!``
                 to 1,350.09 at x = 1,460.08)     2,140.48
=======  ======  ===============================  ===============  ======================

The chip must join the straps from its own TopMetal2 straps, with TopVia2
cuts at every crossing of the same net. The block is verified with the chip
grid given in the table below, and a grid of wider or closer straps serves as
well.

==========================  ===============================================
Figure                      Assumed chip grid
==========================  ===============================================
Layer and direction         TopMetal2, horizontal, across the whole block
Strap width                 10 um
Pitch per net               200 um, VSS and VDD alternating every 100 um
First strap, y (um)         VSS at 30.4, VDD at 130.4
Feed points                 200 on VDD and 203 on VSS, listed in
                            ``signoff/power_sources.toml``
==========================  ===============================================

The static drop limit of 3% per rail (36 mV at 1.20 V) is shared between the
chip and the block. The chip takes 2% (24 mV) from its pads to the TopVia2
cuts on the block's straps, and the assumed TopMetal2 straps use 5.7 mV of
it across the block at the final revision's current (specification, section
7.2). The block takes 1% (12 mV). Its own static drop, computed by sign-off
at the typical supply of 1.20 V with the feed points above, is given in the
table below for both revisions (runs 07 and 08).

=========  =========  ===============  ===============  ===========
Revision   Power      VDD worst drop   VSS worst drop   Block share
=========  =========  ===============  ===============  ===========
Base       106.1 mW   1.76 mV (0.15%)  2.45 mV (0.20%)  12 mV
Final      108.0 mW   1.73 mV (0.14%)  1.94 mV (0.16%)  12 mV
=========  =========  ===============  ===============  ===========

The power is that of the testbench's workload.

4. Metal fill and density
=========================

The layout of the block holds filler cells (``sg13g2_fill_1`` and
``sg13g2_fill_2``) in every free site of its rows, besides the layouts of the
macros. It holds no other fill, so there is no metal fill on Metal1 to
Metal5 or TopMetal1 and no Activ or GatPoly fill. The kit's density rules
have not been run on the block in any sign-off run of either revision, and
its density is unchecked on every layer.

The chip must add the kit's fill over the block and run the kit's density
rules, global and per window, on the merged chip layout. The fill must be
generated on the merged GDS, not on the abstract, because the abstract
blocks Metal1 to Metal5 over the whole die and does not show where the
block's wires leave room.

Every sign-off run of the block has run the kit's main DRC rules. The kit's
extra rules ran in runs of their own on the released GDS of releases 1.0
(run 07), 1.1 and 1.2 (run 16), 1.3 and 1.4 (run 30), 2.0 (run 33) and
3.0 (run 38), and found no marker.
They were not run on the base revision.

5. Clocks and resets
====================

5.1 Clocks
----------

The chip must provide the clocks given in the table below. The two clocks
are asynchronous to each other in the functional mode. They cross only
inside the register ring, through synchronizers and request and acknowledge
handshakes that the block's own constraints bound (``crossings.sdc``). The
chip adds no constraint for them.

=============  =================  =========  ==========
Clock          func               shift      Pin edge
=============  =================  =========  ==========
``clk``        8.47 ns (118 MHz)  20 ns      south
``ring_clk``   50 ns (20 MHz)     20 ns      north
=============  =================  =========  ==========

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on both clocks in
both modes.

5.2 Clock trees
---------------

The clock trees of the final revision were measured with
``make clock-report`` on its routed layout of run 07 (the ECO stage after it
leaves the trees as built), at the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C) with the flow's own extraction. The figures are given
in the table below, in ns. Arrivals count from the clock port, which is
driven by ``sg13g2_buf_4`` as in the constraints. The tree of ``clk`` reaches
5,642 registers and the 20 macro clock pins, and the tree of ``ring_clk``
reaches 122 registers. The spare flip-flops of section 8 are no sinks of the
tree.

==================================================  ===============  ===============
Figure                                              Slow             Fast
==================================================  ===============  ===============
``clk`` insertion delay, mean                       2.646            1.152
``clk`` insertion delay, shortest to longest        2.359 to 3.068   1.028 to 1.338
``clk`` skew of the 106 port registers from mean    0.214            0.109
Macro clock pins, mean                              1.992            0.873
Macro clock pins, shortest to longest               1.922 to 2.153   0.823 to 0.934
Macro clock advance                                 0.654            0.278
``ring_clk`` insertion delay, shortest to longest   0.505 to 0.511   0.216 to 0.220
``ring_clk`` skew of the 52 port registers          0.003            0.002
==================================================  ===============  ===============

The macro clock pins (``A_CLK`` and ``B_CLK`` of the ten macros) are built
to run ahead of the registers, which gives the macro reads more time and
reduces the hold buffering at the macro inputs. The advance is the mean
arrival at the registers less the mean arrival at the macro clock pins. The
tree builder
is asked for 0.35 ns (``macro_clock_advance`` in the layout settings) to
reach about 0.5 ns at the slow corner. None of this is seen at the ports,
because the port budgets count from the registers' mean arrival.

5.3 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are active low and asynchronous to both clocks, and each enters only the
first stage of its domain's reset synchronizer, which synchronizes both its
assertion and its release. The two resets are given in the table below.

==================  ============  =====================  ==================================================
Reset               Domain        Synchronizer           Effect of this reset alone
==================  ============  =====================  ==================================================
``rst_n``           ``clk``       ``u_core_reset_sync``  aborts the pair being decoded and the pair being
                                                         received, ``llr_in_ready`` and ``hd_out_valid``
                                                         are low, ``hd_out_data`` is 0, and the ring
                                                         keeps forwarding and answering
``ring_rst_n``      ``ring_clk``  ``u_ring_reset_sync``  returns the ring registers to their reset values,
                                                         packets are still forwarded, the node answers
                                                         no request, and decoding goes on
==================  ============  =====================  ==================================================

The chip must meet the rules in the table below (specification section 6.3).

===========================  =====================================================
Rule                         Value
===========================  =====================================================
Clock during reset           the domain's clock must run, because assertion and
                             release are both synchronized; a reset may fall
                             before its clock starts, and the 510 ns then count
                             from the clock's first rising edge
Shortest reset pulse         510 ns for either reset
Wire bound from the port     one period of its domain (8.47 ns and 50 ns)
Order of the two resets      free, and each domain can be reset alone
===========================  =====================================================

A domain is in reset from the second rising edge of its clock after the
input falls, and the logic acts again from the third edge after it rises.
No port accepts a transfer while the logic behind it is in reset. In
``test_mode`` the synchronizers are bypassed.

6. Port budgets
===============

6.1 Functional mode
-------------------

The functional-mode budgets of the ports are given in the table below. They
are the delays that the chip may take outside the block, and they count from
the block's mean clock arrival at its registers, so the chip's clock
insertion to the block's clock pin is not part of them. Every minimum delay
is 0 ns. The constraints (``func.sdc``) and the sign-off configurations of
both revisions hold the same budgets.

===================================================  ============  =====================
Ports                                                Clock         Budget outside (ns)
===================================================  ============  =====================
``llr_in_valid``, ``llr_in_first``, ``llr_in_data``  ``clk``       input 3.8
``llr_in_ready``                                     ``clk``       output 3.8
``hd_out_valid``, ``hd_out_data``                    ``clk``       output 4.2
``ring_in_valid``, ``ring_in_data``                  ``ring_clk``  input 20.0
``ring_out_valid``, ``ring_out_data``                ``ring_clk``  output 20.0
``scan_in[7:0]``, ``scan_out[7:0]``                  ``clk``       6.0 in and out
``scan_in[8]``, ``scan_out[8]``                      ``ring_clk``  6.0 in and out
``rst_n``, ``ring_rst_n``                            none          see section 5.3
``scan_en``, ``test_mode``                           none          held at 0
===================================================  ============  =====================

The scan ports keep their shift budget in this mode, because the chip's test
controller still drives them from ``clk`` in the capture cycle.

6.2 Shift mode
--------------

In the shift mode both clocks run at 20 ns, and every port of either clock
has a budget of 6.0 ns outside the block, as given in the table below. Every
minimum delay is 0 ns. Because ``test_mode`` bypasses the reset
synchronizers, ``rst_n`` and ``ring_rst_n`` reach the clears of the
flip-flops directly in this mode and are timed as inputs of their clocks.

=================================================  ============  =====================
Ports                                              Clock         Budget outside (ns)
=================================================  ============  =====================
``rst_n``, ``llr_in_*``, ``scan_in[7:0]``          ``clk``       input 6.0
``llr_in_ready``, ``hd_out_*``, ``scan_out[7:0]``  ``clk``       output 6.0
``ring_rst_n``, ``ring_in_*``, ``scan_in[8]``      ``ring_clk``  input 6.0
``ring_out_*``, ``scan_out[8]``                    ``ring_clk``  output 6.0
``scan_en``, ``test_mode``                         none          held at 1
=================================================  ============  =====================

6.3 Drivers and loads
---------------------

The constraints assume the drivers and loads given in the table below. The
timing views leave the drivers out (section 1.3).

=========  ===============================================  ==========================================
Mode       Inputs                                           Outputs
=========  ===============================================  ==========================================
func       ``sg13g2_buf_4`` on every input but ``scan_en``  10 fF, and 20 fF on ``hd_out_*``
           and ``test_mode``
shift      ``sg13g2_buf_4`` on every input                  10 fF on every output
=========  ===============================================  ==========================================

7. Scan
=======

Scan is full, with the chains given in the table below. They were stitched
by location after a first placement, and their contents and order differ
between the revisions and between layouts. No chain ends on the first stage
of a synchronizer, and no spare flip-flop is in a chain.

=========  ================  =================  ============  ============  ============
Chains     Input             Output             Clock         Flops, final  Flops, base
=========  ================  =================  ============  ============  ============
0 to 7     ``scan_in[7:0]``  ``scan_out[7:0]``  ``clk``       705 or 706    602 or 603
8          ``scan_in[8]``    ``scan_out[8]``    ``ring_clk``  122           90
Total                                                         5,764         4,913
=========  ================  =================  ============  ============  ============

In the final revision chains 3 and 7 hold 706 flip-flops and the other
chains of ``clk`` hold 705. In the base revision chain 0 holds 602 and the
other chains of ``clk`` hold 603. The layout flow writes each revision's
chain list, from scan input to scan output, to ``scan_chains.txt`` in its
layout folder. The list is not among the hand-off views.

In the shift mode ``scan_en`` and ``test_mode`` are both 1 and both clocks
run at 20 ns. ``test_mode`` enables every clock gate and bypasses the reset
synchronizers, and the SRAM enables are held low while ``scan_en`` is high.
Both must be held at 0 in the functional mode. The chip may join the block's
chains to its own, or bring them to pins of their own.

8. Spare cells
==============

The block holds 55 groups of spare cells for metal-only changes, in both
revisions. They were added after the scan chains were stitched, and their
outputs are unconnected. The cells of a group are given in the table below.

=========  ===================  =================================================
Index      Master               Inputs
=========  ===================  =================================================
0, 1       ``sg13g2_inv_2``     ``A`` tied low
2          ``sg13g2_nand2_2``   ``A``, ``B`` tied low
3          ``sg13g2_nor2_2``    ``A``, ``B`` tied low
4          ``sg13g2_mux2_2``    ``A0``, ``A1``, ``S`` tied low
5          ``sg13g2_dfrbpq_1``  ``CLK``, ``D`` and ``RESET_B`` tied low
tie        ``sg13g2_tielo``     drives the group's tie net
=========  ===================  =================================================

The cells are named ``spare_<group>_<index>`` and ``spare_<group>_tie``, for
groups 0 to 54, and the net that ties a group's inputs low is
``spare_tie_<group>``. In all, the groups hold 275 gates, 55 flip-flops and
55 tie cells, 385 cells or 1.0% of the final revision's cells. The gates are
left out of timing repair. The flip-flops are placed as ``sg13g2_dfrbpq_2``
and timing repair resized them to ``sg13g2_dfrbpq_1``. A spare flip-flop is
no sink of the clock tree and is held in reset, so a change that uses one
must connect ``CLK`` to a leaf of the ``clk`` tree and reconnect ``RESET_B``
as well as ``D``. No spare flip-flop is in a scan chain.

The groups were set on a grid of 16 by 12 points over the core, on the 92
points that lie at least 15 um from the macros, their halos and the edge
channels, and then legalized. Groups on points inside the SISO region belong
to its group and stay in it. Every cell of a group stands within 30 um of
its tie cell. The groups are counted by the place of their tie cell in the
table below, the same in both revisions.

=============================================================  ======
Place                                                          Groups
=============================================================  ======
SISO region                                                    28
Northern channel, between the north row and the middle row     12
Southern channel, between the middle row and the south row     12
Gap of the north row, between ``u_bank_1`` and ``u_bank_2``    1
Gap of the south row, between ``u_bank_4`` and ``u_bank_5``    2
Total                                                          55
=============================================================  ======

9. Output and registers
=======================

9.1 Uncorrected-frame flag
--------------------------

The fields of an output beat are given in the table below (specification
section 2.4). Only bit 25 differs between the revisions.

=======  ==========  ====================================================  ===========
Bits     Field       Final revision                                        Base
=======  ==========  ====================================================  ===========
15:0     decision    bit z is the decision of position z                   the same
16       frame       0 or 1                                                the same
20:17    x           x of the row                                          the same
24:21    y           y of the row                                          the same
25       flag        1 on a frame's last beat (x = 15, y = 15) when the    0
                     frame is uncorrected, and 0 on every other beat
31:26    spare       0                                                     0
=======  ==========  ====================================================  ===========

A frame is uncorrected when its decisions leave the syndrome of an x row or
the parity of a y row not zero. z rows are not checked (specification
section 10.1). The last beats of frames 0 and 1 are beats 511 and 512 of the
512 output beats of a pair, and the deframer must read bit 25 on those two
beats only. The flag is registered with the beat's decisions, so the pair latency
of 6,291 cycles and the pair period of 6,281 cycles are the same in both
revisions (base revision in run 05's sign-off, final revision in the smoke
test of ``make drop-smoke``).

9.2 Register ring
-----------------

The ring node answers requests for node identity 4'h6 in both revisions. The
registers of the final revision are given in the table below (specification
sections 5.2 and 10.2). They are 16 bits wide, and IDENT tells the revisions
apart.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 9 35 22

   * - Address
     - Name
     - Access
     - Reset
     - Final revision
     - Base revision
   * - 0x00
     - IDENT
     - RO
     - 0x7D02
     - block code 0x7D, revision 0x02
     - reads 0x7D01
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - bit 0 CLEAR: write 1 to clear the four counters
     - CLEAR clears PAIR_COUNT and DROP_COUNT
   * - 0x02
     - PAIR_COUNT
     - RO
     - 0x0000
     - pairs whose last decision was sent, mod 65536
     - the same
   * - 0x03
     - DROP_COUNT
     - RO
     - 0x0000
     - partial pairs dropped, mod 65536
     - the same
   * - 0x04
     - SCRATCH
     - RW
     - 0x0000
     - no function
     - the same
   * - 0x10
     - CORRECTED_BITS
     - RO
     - 0x0000
     - decisions that differ from the hard decision of the channel LLR,
       over every frame, mod 65536
     - reads 0
   * - 0x11
     - FAILED_FRAMES
     - RO
     - 0x0000
     - uncorrected frames, mod 65536
     - reads 0

Other addresses read 0 and ignore writes. The four counters count in the
core domain and are copied to the ring by a handshake. While the core is out
of reset, a copy includes every counted event more than 1 us before the
``ring_clk`` edge that answers. The event is the ``clk`` edge that launches
the counted output beat, or the edge that accepts the marked beat. After a
core reset the copies read 0 from the first refresh.

10. Metal revision (release 1.1)
================================

10.1 Change
-----------

Release 1.1 is the metal revision (``sundress_tpd_metal``, IDENT 0x7D03).
FAILED_FRAMES holds at 0xFFFF until a CLEAR or a core reset, where release
1.0 wraps it, and reads as "65,535 or more" there. A frame that fails in the
``clk`` cycle of a CLEAR is counted after it, also when the counter was held,
so the register then reads 1. Every other port, register, timing view budget
and pin is as in release 1.0. The register map and every case of the held
counter are given in the interface document (sections 3.2 and 3.3).

CORRECTED_BITS still counts mod 65536. At up to 8,192 corrected bits a pair
and one pair every 6,400 cycles of 118 MHz it can wrap every 8 pairs, or
0.43 ms, so software that derives a rate from it must read it at least every
0.43 ms. A one-second difference under-reports by up to 7.6 times at a raw
error rate of 1e-3.

10.2 Masks
----------

The revision changes release 1.0's routed layout in the metal and via
layers alone. No cell is added, removed, moved or resized, fill included,
and every net outside the change keeps release 1.0's wiring. Sign-off's
frozen check compares the layout with release 1.0's, and the masks compare
as given in the table below (run 10).

=========================================  ==================================
Masks                                      Against release 1.0
=========================================  ==================================
Base layers, every cell and fill included  unchanged
Metal1, Via1, Metal2, Via2, Metal3         changed: wires of the 48 nets of
                                           the change
Via3, Metal4                               changed: 18 Via3 cuts and 9
                                           Metal4 pieces of 9 nets of the
                                           change removed, none added
Via4, Metal5, TopVia1, TopMetal1           unchanged
TopVia2, TopMetal2                         unchanged, not drawn by the block
=========================================  ==================================

The change's nets take Metal1 to Metal3. Nine of them had short Metal4
pieces in release 1.0, which go when the nets are routed anew there, so the
Metal4 and Via3 masks change by removal alone.

10.3 Spare cells
----------------

The change takes 19 spare gates from 8 of the 55 groups around the register
ring, 5 groups in the channels (42, 43, 51, 52 and 54) and 3 in the SISO
region (31, 41 and 50): 7 NAND2, 7 2-to-1 multiplexers used as AND gates and
3 NOR2 for the count, and a NAND2 and a multiplexer for IDENT. Two NOR2 spares next to the register ring were set
aside because their pins lie under wires of other nets (run 10). The spares
left are given in the table below.

=====================  ===========  ============  ============
Type                   SISO region  Channels      Total left
=====================  ===========  ============  ============
``sg13g2_inv_2``       56           54            110
``sg13g2_nand2_2``     25           22            47
``sg13g2_nor2_2``      28           24            52
``sg13g2_mux2_2``      25           22            47
``sg13g2_dfrbpq_1``    28           27            55
``sg13g2_tielo``       28           27            55
=====================  ===========  ============  ============

The inputs of the used gates are off their tie nets. The other spares keep
their inputs tied low, as in section 8.

10.4 Hand-off
-------------

``make REVISION=metal handoff`` writes release 1.1's views into
``build/handoff_metal``, the same files as section 1.2, from the layout in
``build/flow_metal/7_eco`` and the SPEF of ``make signoff-metal``. The
abstract holds release 1.0's pins, shapes and blockages (only the order of
its entries differs), the scan chain list is release 1.0's, and the timing
views differ from release 1.0's where the change's paths and the 48 rerouted
nets lie. The view check passed (158 ports, 3 views, 0 faults).

11. Speed grade (release 1.2)
=============================

11.1 Part
---------

Release 1.2 is the speed grade of release 1.1 (``sundress_tpd_fast``) for
the part of the terminal that carries 160 Mb/s. The chip drives ``clk`` at
8.00 ns (125 MHz). The grade has release 1.1's function cycle for cycle and
takes release 1.0's place in the chip, but it is laid out anew from its own
synthesis, so its masks, netlist, timing views and scan chains are its own.
It gave SIGNOFF PASS with +0.124 ns of setup slack and +0.079 ns of hold
slack (run 14). It is compared with release 1.1 in the table below
(specification section 12).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.2
     - Release 1.1
   * - ``clk`` in the functional mode
     - 8.00 ns (125 MHz)
     - 8.47 ns (118 MHz)
   * - Wire bound from ``rst_n``
     - 8.00 ns
     - 8.47 ns
   * - Outline, pins, pin order and supply pins
     - release 1.0's (sections 2 and 3)
     - release 1.0's
   * - Ports, output beats and register map
     - release 1.1's
     - section 10.1
   * - IDENT
     - 0x7D03
     - 0x7D03
   * - Pair period and latency
     - 6,281 and 6,291 cycles
     - 6,281 and 6,291 cycles
   * - Port budgets, ``ring_clk``, shift mode and reset minimum
     - as sections 5 and 6 give them
     - as sections 5 and 6 give them
   * - Cells after synthesis
     - 37,174
     - 38,334 (release 1.0's)
   * - Scan flip-flops and chains
     - 5,716, with 699 or 700 on each chain of ``clk`` and 122 on
       ``ring_clk``
     - 5,764, with 705 or 706 and 122 (section 7)
   * - Masks
     - every mask new
     - release 1.0's base layers, metal and via layers changed
   * - Hand-off views
     - ``build/handoff_fast``
     - ``build/handoff_metal``

11.2 Telling the parts apart
----------------------------

IDENT reads 0x7D03 on both parts, and their register maps are the same, so
software on the ring cannot tell release 1.2 from release 1.1. The chip must
tell them apart by its own identity register or by its part number. Each
part is built with the views of its own release, because release 1.1's views
are timed at 8.47 ns.

11.3 CORRECTED_BITS
-------------------

CORRECTED_BITS can wrap every 51,200 ``clk`` cycles at the line rate, which
is 0.43 ms on the 118 MHz part and 0.41 ms on the 125 MHz part. Software that
derives a rate from it must read it at least that often on the part it runs
on, or at least every 0.41 ms where it serves both (interface document,
section 3.4).

11.4 Power and IR drop
----------------------

The grade is fed from the same supply pins and, in its sign-off, from the
same feed points as release 1.0 (section 3). Its power and static drop in the
testbench's workload, at the typical corner, are given in the table below
beside release 1.1's (runs 14 and 10).

=============  =========  ===============  ===============  ===========
Release        Power      VDD worst drop   VSS worst drop   Block share
=============  =========  ===============  ===============  ===========
1.2, 125 MHz   115.5 mW   1.65 mV (0.14%)  1.56 mV (0.13%)  12 mV
1.1, 118 MHz   108.0 mW   1.73 mV (0.14%)  1.94 mV (0.16%)  12 mV
=============  =========  ===============  ===============  ===========

The grade draws 7.5 mW more than release 1.1, and the chip's supply must
allow for it. Its drop is below release 1.1's on both rails.

11.5 Clock trees
----------------

The grade's clock trees, measured on its routed layout of run 14 with the
flow's own extraction, are given in the table below in ns beside release 1.0's of
section 5.2. On sign-off's parasitics (``make REVISION=fast
fast-macro-report``) the grade's macro clock advance reads 0.943 ns at the
slow corner and 0.416 ns at the fast corner.

==================================================  ==============  ==============  ==============
Figure                                              1.2, slow       1.2, fast       1.0, slow
==================================================  ==============  ==============  ==============
``clk`` insertion delay, mean                       2.191           0.995           2.646
``clk`` insertion delay, shortest to longest        1.957 to 2.649  0.852 to 1.214  2.359 to 3.068
``clk`` insertion delay, standard deviation         0.170           0.085           0.125
``clk`` skew of the port registers from mean        0.159           0.112           0.214
Macro clock advance                                 0.836           0.385           0.654
``ring_clk`` insertion delay                        0.584 to 0.597  0.254 to 0.259  0.505 to 0.511
==================================================  ==============  ==============  ==============

The grade's ``clk`` tree is about 0.45 ns shorter at the slow corner than
release 1.0's, so the chip balances its clock to the insertion delays of the
grade's own timing views. The port skew lies within sign-off's limit of
0.5 ns.

11.6 Hand-off
-------------

``make REVISION=fast handoff`` writes release 1.2's views into
``build/handoff_fast``, the same files as section 1.2. They are written from
the layout in ``build/flow_fast/7_eco``, the SPEF of ``make signoff-fast``
and the grade's own constraints (``constraints/fast/``), whose ``clk`` is
8.00 ns. The scan chain list is the grade's, from its own stitching. The
checks of section 1.4 apply unchanged.

12. Low-power revision (release 1.3)
====================================

12.1 Part
---------

Release 1.3 is the low-power revision of release 1.1
(``sundress_tpd_lowpower``). The chip drives ``clk`` at 8.47 ns (118 MHz),
as for release 1.1. The revision has release 1.1's function cycle for cycle
and takes release 1.0's place in the chip, but it is laid out anew from its
own synthesis, so its masks, netlist, timing views and scan chains are its
own. It is compared with release 1.1 in the table below (specification
section 13).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.3
     - Release 1.1
   * - ``clk`` in the functional mode
     - 8.47 ns (118 MHz)
     - 8.47 ns (118 MHz)
   * - Outline, pins, pin order, supply pins and TopMetal1 straps
     - release 1.0's (sections 2 and 3)
     - release 1.0's
   * - Ports, output beats and register map
     - release 1.1's
     - section 10.1
   * - IDENT
     - 0x7D03
     - 0x7D03
   * - Pair period and latency
     - 6,281 and 6,291 cycles
     - 6,281 and 6,291 cycles
   * - Setup and hold slack
     - +0.420 and +0.053 ns (run 24)
     - +0.106 and +0.035 ns (run 10)
   * - Cells after synthesis
     - 37,915
     - 38,334 (release 1.0's)
   * - Scan flip-flops and chains
     - 5,857, with 716 or 717 on each chain of ``clk`` and 122 on
       ``ring_clk``
     - 5,764, with 705 or 706 and 122 (section 7)
   * - Masks
     - every mask new
     - release 1.0's base layers, metal and via layers changed
   * - Hand-off views
     - ``build/handoff_lowpower``
     - ``build/handoff_metal``

12.2 Telling the parts apart
----------------------------

IDENT reads 0x7D03 on releases 1.1, 1.2 and 1.3, and their register maps are
the same, so software on the ring cannot tell them apart. Releases 1.1 and
1.3 also run at the same clock. The chip must tell release 1.3 from the
others by its own identity register or by its part number, and it must build
each part with the views of its own release: release 1.3's netlist, timing
views and scan chains differ from release 1.1's, and release 1.2's are timed
at 8.00 ns.

12.3 Power and IR drop
----------------------

The revision is fed from the same supply pins and feed points as release
1.0. Its power and static drop in the testbench's workload, at the typical
corner, are given in the table below beside release 1.1's (runs 24 and 10).
The corrected power puts the macros' clock pin energy counted edge by edge
in place of sign-off's estimate, which takes the macro strobes as
independent (specification section 13.2). The chip should budget the
corrected figure.

=============  ================  ====================  ===============  ===============
Release        Power, sign-off   Power, corrected      VDD worst drop   VSS worst drop
=============  ================  ====================  ===============  ===============
1.3, 118 MHz   92.77 mW          102.91 mW             1.89 mV (0.16%)  1.85 mV (0.15%)
1.1, 118 MHz   108.0 mW          110.0 mW              1.73 mV (0.14%)  1.94 mV (0.16%)
=============  ================  ====================  ===============  ===============

12.4 Hand-off
-------------

``make REVISION=lowpower handoff`` writes release 1.3's views into
``build/handoff_lowpower``, the same files as section 1.2. They are written
from the layout in ``build/flow_lowpower/8_power``, the SPEF of ``make
signoff-lowpower`` and the revision's own constraints
(``constraints/lowpower/``). The scan chain list is the revision's. The
checks of section 1.4 apply unchanged. The chip balances its clock to the
insertion delays of release 1.3's own timing views.

13. Counter revision (release 1.4)
==================================

13.1 Part
---------

Release 1.4 is the counter revision of release 1.3
(``sundress_tpd_counter``, specification section 14). It is made as a
functional ECO on release 1.3's routed layout, so every cell of release 1.3
keeps its place, and the change adds 664 cells, removes 105 dead gates of
the replaced cones and routes 964 nets again (run 29). The chip takes it in
release 1.3's place with the same clock, outline, pins and supply. It is
compared with release 1.3 in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.4
     - Release 1.3
   * - ``clk`` in the functional mode
     - 8.47 ns (118 MHz)
     - 8.47 ns (118 MHz)
   * - Outline, pins, pin order, supply pins and TopMetal1 straps
     - release 1.3's, which are release 1.0's
     - release 1.0's
   * - IDENT
     - 0x7D04
     - 0x7D03
   * - CORRECTED_BITS (0x10)
     - bits 15:0 of a 32-bit count that holds at 0xFFFFFFFF
     - corrections mod 65,536
   * - CORRECTED_BITS_HI (0x12)
     - bits 31:16, latched by the last request to 0x10
     - reads 0
   * - Everything else at the ports and registers
     - release 1.3's, cycle for cycle
     - section 12.1
   * - Setup and hold slack
     - +0.290 and +0.053 ns (run 29)
     - +0.420 and +0.053 ns (run 24)
   * - Scan flip-flops and chains
     - 5,922, with 721 on each chain of ``clk`` and 154 on ``ring_clk``
     - 5,857, with 716 or 717 and 122
   * - Masks
     - base layers and Metal1 to Metal5 with Via1 to Via4 changed, TopMetal1
       unchanged (section 13.4)
     - every mask new
   * - Hand-off views
     - ``build/handoff_counter``
     - ``build/handoff_lowpower``

13.2 Reading the 32-bit count
-----------------------------

Software reads CORRECTED_BITS (0x10) and then CORRECTED_BITS_HI (0x12). The
request to 0x10 latches bits 31:16 of the same ring copy whose bits 15:0 it
answers, so the pair gives one 32-bit count even when a refresh or a carry
into bit 16 falls between the two requests. No other request to 0x10 may
come between the two, since each one latches again. A count of 0xFFFFFFFF
reads as 4,294,967,295 corrections or more, and holds until a CLEAR or a
core reset. At the worst case of 151 million corrections a second the count
fills in 28 s, so a poll once a second gives the correction rate from the
difference of two counts. FAILED_FRAMES, PAIR_COUNT and DROP_COUNT keep
their 16 bits (section 10.1).

13.3 Telling the parts apart
----------------------------

IDENT reads 0x7D04 on release 1.4 alone, so software on the ring tells it
from releases 1.1 to 1.3 (all 0x7D03) and release 1.0 (0x7D02) directly.
CORRECTED_BITS_HI reads 0 on releases 1.0 to 1.3, so it tells nothing by
itself.

13.4 Masks
----------

The layers that differ from release 1.3's GDS are given in the table below
(``make REVISION=counter counter-masks``, run 29). New cells change the
base layers, and the change's wiring changes Metal1 to Metal5 and their
vias. TopMetal1, which holds the supply straps, is release 1.3's.

=================================================  ================================
Layers                                             Against release 1.3
=================================================  ================================
Activ, GatPoly, Cont, pSD, NWell                   changed (new cells)
Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4,  changed (new cells and wiring)
Via4, Metal5
TopVia1, TopMetal1 and the pin and text layers     unchanged
=================================================  ================================

13.5 Power and IR drop
----------------------

The revision is fed from the same supply pins and feed points. Its power and
static drop in the testbench's workload at the typical corner are given in
the table below beside release 1.3's. The corrected figure counts the
macros' clock-pin energy edge by edge (section 12.3), and the chip should
budget it.

=============  ================  ====================  ===============
Release        Power, sign-off   Power, corrected      Worst drop
=============  ================  ====================  ===============
1.4, 118 MHz   92.87 mW          103.01 mW             1.88 mV (0.16%)
1.3, 118 MHz   92.77 mW          102.91 mW             1.89 mV (0.16%)
=============  ================  ====================  ===============

13.6 Hand-off
-------------

``make REVISION=counter handoff`` writes release 1.4's views into
``build/handoff_counter``, the same files as section 1.2, from the layout in
``build/flow_counter/9_counter``, the SPEF of ``make signoff-counter`` and
release 1.3's constraints (``constraints/lowpower/``). The scan chain list
is the revision's own, with the new flip-flops in their chains. The chip
balances its clocks to the insertion delays of release 1.4's own timing
views.

14. Square derivative (release 2.0)
====================================

14.1 Part
---------

Release 2.0 is the square derivative of release 1.4
(``sundress_tpd_square``, specification section 15) for chips that give the
block a square slot of the same area. It has release 1.4's RTL and function,
with the same clocks, modes, port budgets and register map, and it is laid
out anew in a square outline, so its masks, netlist, timing views, pin
positions, supply straps and scan chains are its own. Release 1.4 stays the
part for a chip with the rectangular slot. The two are compared in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.0
     - Release 1.4
   * - ``clk`` in the functional mode
     - 8.47 ns (118 MHz)
     - 8.47 ns (118 MHz)
   * - Outline
     - square, 2.964 mm2 (section 14.2)
     - about 1.6:1, 2.944 mm2 (section 2.1)
   * - Pin edges and order along each edge
     - release 1.4's
     - section 2.4
   * - Pin positions
     - the derivative's own (section 14.3)
     - section 2.4
   * - Supply pins
     - TopMetal1 straps of its own grid (section 14.4)
     - section 3
   * - Ports, output beats, register map and IDENT
     - release 1.4's, IDENT 0x7D04
     - section 13.1, IDENT 0x7D04
   * - Pair period and latency
     - 6,281 and 6,291 cycles
     - 6,281 and 6,291 cycles
   * - Setup and hold slack
     - +0.514 and +0.067 ns (run 33)
     - +0.290 and +0.053 ns (run 29)
   * - Scan flip-flops and chains
     - 5,922, with 721 on each chain of ``clk`` and 154 on ``ring_clk``
     - 5,922, with 721 and 154
   * - Masks
     - every mask new
     - release 1.3's with the ECO's layers changed (section 13.4)
   * - Hand-off views
     - ``build/handoff_square``
     - ``build/handoff_counter``

Both parts read IDENT 0x7D04. They never share a chip, and software sees the
same registers on either, so it has no need to tell them apart. The chip
takes the views of the part whose slot it has.

14.2 Footprint
--------------

The footprint is given in the table below. Coordinates are in um from the
lower left corner of the die, with the block unrotated.

======================================  ======================================
Figure                                  Value
======================================  ======================================
Die                                     1,719.84 by 1,723.68 (2.964 mm2)
Core                                    1,699.68 by 1,701.00, from
                                        (10.08, 11.34)
Rows                                    450, of 3.78 um on sites of 0.48 um
Signal routing                          Metal1 to Metal5
Supply pins                             TopMetal1 (section 14.4)
Left free for the chip                  TopMetal2
======================================  ======================================

The ten macros stand as a pinwheel, a row or a column of two on each edge
and one back-to-back pair inside, and the four at the west and east edges
are turned a quarter (specification section 15.3). The abstract blocks
Metal1 to Metal5 over the whole die, as for the other releases.

14.3 Pins
---------

The 158 signal pins keep the edges of the other releases and the order
along each edge. Each edge holds its pins in one window between two macros,
as given in the table below. Each pin is 0.20 um wide and reaches 0.72 um in
from the die edge. Neighbouring pins alternate between the edge's two
layers, one track apart, so the pitch is 0.42 um on the west and east edges
and 0.48 um on the north and south edges. Spans are of the pin centres.

=====  ===============================  ==============  =====  ======================  ======================
Edge   Ports                            Layers          Pins   Window (um)             Span (um)
=====  ===============================  ==============  =====  ======================  ======================
West   ``llr_in_valid``,                Metal3, Metal5  35     y 1,397.32 to 1,487.57  y 1,399.44 to 1,413.72
       ``llr_in_first``,
       ``llr_in_data``,
       ``llr_in_ready``
North  ``ring_clk``, ``ring_rst_n``,    Metal2, Metal4  68     x 1,396.06 to 1,484.99  x 1,398.24 to 1,430.40
       ``ring_in_*``, ``ring_out_*``
East   ``hd_out_valid``,                Metal3, Metal5  33     y 236.11 to 326.36      y 310.80 to 324.24
       ``hd_out_data``
South  ``clk``, ``rst_n``,              Metal2, Metal4  22     x 234.85 to 323.78      x 311.52 to 321.60
       ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
=====  ===============================  ==============  =====  ======================  ======================

The LLR input enters just north of the LLR column, the ring between the
north row and the east column, the decisions between the south row and the
east column, and the clock, reset and scan pins between the LLR column and
the south row. ``clk`` stands at x = 311.52 um on Metal2. The abstract
(``sundress_tpd.lef`` of the hand-off) gives the exact shapes, and
``make REVISION=square floorplan`` writes every pin as a ``place_pin``
command into ``build/flow_square/pins.tcl``. The pin tables of section 2.4
do not apply to this release.

14.4 Supplies and IR drop
-------------------------

The block has one supply net and one ground net, as in section 3. Their pins
are the upright TopMetal1 straps of the block's grid, 2.2 um wide at a
pitch of 75.6 um per net over the core's height. The chip joins them from
its own TopMetal2 straps with TopVia2 cuts at every crossing of the same
net, as section 3 requires. The block is verified with the same assumed chip
grid of horizontal TopMetal2 straps 10 um wide at 200 um per net, which
gives 176 feed points on ``VDD`` and 184 on ``VSS``, on eight straps of each
net. They are listed in ``signoff/power_sources_square.toml``.

The power and static drop in the testbench's workload at the typical corner
are given in the table below beside release 1.4's. The corrected figure
counts the macros' clock-pin energy edge by edge (section 12.3), and the
chip should budget it.

=============  ================  ====================  ===============
Release        Power, sign-off   Power, corrected      Worst drop
=============  ================  ====================  ===============
2.0, 118 MHz   90.92 mW          101.06 mW             2.08 mV (0.17%)
1.4, 118 MHz   92.87 mW          103.01 mW             1.88 mV (0.16%)
=============  ================  ====================  ===============

The drop lies within the block's share of 1% (12 mV).

14.5 Clock trees
----------------

The clock enters at the south window, near the core's south-west corner, so
the ``clk`` trunk is longer than in release 1.4. The insertion delays of
``clk`` measured with ``make REVISION=square clock-report`` on the routed
layout are given in the table below.

==================================================  =================
Figure                                              Value
==================================================  =================
``clk`` insertion delay, slow corner, mean          2.101 ns
``clk`` insertion delay, slow corner, range         1.932 to 2.257 ns
``clk`` insertion delay, fast corner, mean          0.920 ns
==================================================  =================

In sign-off the mean arrival of ``clk`` at the registers is 2.20 ns at the
slow corner, against 2.05 ns in release 1.4, and the skew of the port
registers is 0.19 ns (run 33). The chip balances its clocks to the insertion
delays of release 2.0's own timing views.

14.6 Hand-off
-------------

``make REVISION=square handoff`` writes release 2.0's views into
``build/handoff_square``, the same files as section 1.2. They are written
from the layout in ``build/flow_square/8_power``, the SPEF of ``make
signoff-square`` and release 1.4's constraints (``constraints/lowpower/``).
The checks of section 1.4 apply unchanged, so the abstract's size must equal
the square die. They passed on all 158 ports and the three timing views with
no fault (run 33).
The scan chain list is the derivative's own.

15. Compact derivative (release 3.0)
====================================

15.1 Part
---------

Release 3.0 is the compact derivative of release 1.4
(``sundress_tpd_compact``, specification section 16) for chips that are
short of area. Its two frame RAMs are single-port 256 x 64 macros in place
of release 1.4's two-port 512 x 32 ones, and the block is laid out anew in a
die 41.58 um lower than release 1.4's, with the same width, pin edges and
pin order. Its function at the ports and registers is release 1.4's cycle
for cycle, with the same clocks, modes, port budgets and register map.
Release 1.4 stays the part for a chip with the released slot. The three
parts of release 1.4's function are compared in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Release 3.0
     - Release 1.4
     - Release 2.0
   * - ``clk`` in the functional mode
     - 8.47 ns (118 MHz)
     - 8.47 ns (118 MHz)
     - 8.47 ns (118 MHz)
   * - Die
     - 2,163.36 by 1,319.22 um, 2.854 mm2 (section 15.2)
     - 2,163.36 by 1,360.80 um, 2.944 mm2 (section 2.1)
     - 1,719.84 by 1,723.68 um, 2.964 mm2 (section 14.2)
   * - Frame RAMs
     - two single-port 256 x 64
     - two two-port 512 x 32
     - two two-port 512 x 32
   * - Pin edges and order along each edge
     - release 1.4's
     - section 2.4
     - release 1.4's
   * - Pin positions
     - release 1.4's on the south and east edges and along the north edge,
       the west pins 124.74 um lower (section 15.3)
     - section 2.4
     - its own (section 14.3)
   * - Supply pins
     - release 1.4's TopMetal1 straps over the lower core, without the
       strap in the west channel (section 15.4)
     - section 3
     - its own grid (section 14.4)
   * - Ports, output beats, register map and IDENT
     - release 1.4's, IDENT 0x7D04
     - section 13.1, IDENT 0x7D04
     - release 1.4's, IDENT 0x7D04
   * - Pair period and latency
     - 6,281 and 6,291 cycles
     - 6,281 and 6,291 cycles
     - 6,281 and 6,291 cycles
   * - Scan flip-flops and chains
     - 6,051, with 737 or 738 on each chain of ``clk`` and 154 on
       ``ring_clk``
     - 5,922, with 721 and 154
     - 5,922, with 721 and 154
   * - Masks
     - every mask new
     - release 1.3's with the ECO's layers changed (section 13.4)
     - every mask new
   * - Hand-off views
     - ``build/handoff_compact``
     - ``build/handoff_counter``
     - ``build/handoff_square``

The three parts read IDENT 0x7D04. Release 3.0 answers at every port and
register as release 1.4 does, in the same cycles, so software sees no
difference and has no need to tell the parts apart. The chip takes the
views of the part whose slot it has.

15.2 Footprint
--------------

The footprint is given in the table below. Coordinates are in um from the
lower left corner of the die, with the block unrotated.

======================================  ======================================
Figure                                  Value
======================================  ======================================
Die                                     2,163.36 by 1,319.22 (2.854 mm2)
Core                                    2,143.20 by 1,296.54, from
                                        (10.08, 11.34) to (2,153.28, 1,307.88)
Rows                                    343, of 3.78 um on sites of 0.48 um
Signal routing                          Metal1 to Metal5
Supply pins                             TopMetal1 (section 15.4)
Left free for the chip                  TopMetal2
======================================  ======================================

The banks keep release 1.4's x and are placed from the outline as there, so
the north row stands 41.58 um lower and the middle pair 22.68 um lower than
in release 1.4. The frame RAMs stand
unrotated and back to back at the west of the middle row, 70 um from the
core's west edge (specification section 16.5). The abstract blocks Metal1
to Metal5 over the whole die, as for the other releases.

15.3 Pins
---------

The 158 signal pins keep the edges, the layers and the order along each
edge of release 1.4, as given in the table below. Each pin is 0.20 um wide
and reaches 0.72 um in from the die edge, and every pin lies wholly inside
the die. Spans are of the pin centres.

==========  ========  ================================================  =====  =====================
Edge        Layer     Ports                                             Pins   Span (um)
==========  ========  ================================================  =====  =====================
West        Metal3    ``llr_in_valid``, ``llr_in_first``,               35     y 800.52 to 841.68
                      ``llr_in_data``, ``llr_in_ready``
East        Metal3    ``hd_out_valid``, ``hd_out_data``                 33     y 280.14 to 435.54
North       Metal4    ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,  68     x 1,399.20 to 1,467.36
                      ``ring_in_data``, ``ring_out_valid``,
                      ``ring_out_data``
South       Metal4    ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,   22     x 1,391.52 to 1,466.40
                      ``scan_in``, ``scan_out``
==========  ========  ================================================  =====  =====================

The tables of section 2.4 give the pin map of this release with two
changes. Every west pin stands 124.74 um lower, at the foot of the channel
above the frame RAMs, with release 1.4's spacing. The north pins stand at
release 1.4's x along the die's lower top edge. The south and east pins
stand where they stand in release 1.4. ``make REVISION=compact floorplan``
writes every pin as a ``place_pin`` command into
``build/flow_compact/pins.tcl``, and the abstract gives the exact shapes.

15.4 Supplies
-------------

The block has one supply net and one ground net, as in section 3. Their
pins are the upright TopMetal1 straps of the block's grid, 2.2 um wide at a
pitch of 75.6 um per net over the core's height, 28 on ``VDD`` and 29 on
``VSS`` at release 1.4's x (section 3), and one more ``VDD`` strap in the
east channel beside the middle row at x = 2,149.22 um. The west channel
holds no strap. The chip joins them from its own TopMetal2 straps
with TopVia2 cuts at every crossing of the same net, as section 3 requires.
The block is verified with the same assumed chip grid of horizontal
TopMetal2 straps 10 um wide at 200 um per net, placed about the block's
mid-height with the first ``VSS`` strap at y = 109.61 um and the first
``VDD`` strap at 209.61 um. It gives 170 feed points on ``VDD`` and 174 on
``VSS``, on six straps of each net, listed in
``signoff/power_sources_compact.toml``.

15.5 Sign-off figures
---------------------

Release 3.0 gave SIGNOFF PASS with ``--record`` and ``--release`` (run
38). Its figures are given in the table below beside those of releases 1.4
and 2.0, in the testbench's workload at the typical corner for the power
and the drop.

=============================  =====================  =====================  =====================
Figure                         Release 3.0 (run 38)   Release 1.4 (run 29)   Release 2.0 (run 33)
=============================  =====================  =====================  =====================
Setup slack, worst             +0.249 ns              +0.290 ns              +0.514 ns
Hold slack, worst              +0.020 ns              +0.053 ns              +0.067 ns
Power, sign-off                92.21 mW               92.87 mW               90.92 mW
Power, corrected               101.99 mW              103.01 mW              101.06 mW
Static IR drop, worst          2.13 mV (0.177%)       1.88 mV (0.16%)        2.08 mV (0.17%)
Wire length                    3.08 m                 3.25 m                 2.71 m
DRC and LVS                    clean                  clean                  clean
=============================  =====================  =====================  =====================

The drop lies within the block's share of 1% (12 mV). Sign-off's power
takes the macro strobes as independent and reads low on these releases
(section 12.3). Counted edge by edge, release 3.0's frame RAMs take 57.89 nJ
a pair against release 1.4's 80.21 nJ, 0.42 mW less with pairs back to
back.

15.6 Hand-off
-------------

``make REVISION=compact handoff`` writes release 3.0's views into
``build/handoff_compact``, the same files as section 1.2. They are written
from the layout in ``build/flow_compact/8_power``, the SPEF of ``make
signoff-compact`` and release 1.4's constraints (``constraints/lowpower/``).
The checks of section 1.4 apply unchanged, so the abstract's size must
equal the compact die and its pins the netlist's 158 ports. The scan chain
list is the derivative's own, and the chip balances its clocks to the
insertion delays of release 3.0's own timing views.

16. Points for the chip
=======================

The points in the table below must be confirmed or settled at the chip
level.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Point
     - What must be confirmed
   * - Hamming position order
     - The transmitter's encoder must use the position order of the x rows
       given in the specification (section 1.1): position x has the check
       column {1, x[3], x[2], x[1], x[0]}, with parity at x = 0, 1, 2, 4
       and 8. Another order would decode wrongly, and the block cannot
       detect it.
   * - Revision
     - The chip reads the views of one release. Release 1.0 reads IDENT
       0x7D02, releases 1.1, 1.2 and 1.3 all read 0x7D03, and releases 1.4,
       2.0 and 3.0 read 0x7D04 (sections 14.1 and 15.1).
   * - Speed grade
     - A part clocked at 125 MHz takes release 1.2's views, and the chip
       tells it from release 1.1 by its own identity register or part
       number, not by IDENT (section 11.2). It draws 115.5 mW in the
       workload, 7.5 mW more than release 1.1 (section 11.4).
   * - Low-power revision
     - A part built with release 1.3 takes its own views and is told from
       releases 1.1 and 1.2 by the chip's identity register or part number,
       since IDENT and the clock are the same (section 12.2). Its supply
       budget is 102.91 mW, the corrected figure (section 12.3).
   * - Counter polls
     - Software reads FAILED_FRAMES 0xFFFF as 65,535 or more. On releases
       1.0 to 1.3 it reads CORRECTED_BITS at least every 51,200 ``clk``
       cycles where it derives a rate, 0.43 ms at 118 MHz and 0.41 ms at
       125 MHz (sections 10.1 and 11.3). On release 1.4 it reads 0x10 and
       then 0x12, with no other request to 0x10 between them, and a poll
       about once a second gives the rate (section 13.2).
   * - Uncorrected-frame flag
     - The deframer takes bit 25 only from the last beat of each frame
       (section 9.1).
   * - Pin map
     - The chip routes to the pins of this release's abstract. They have
       moved since run 05's layout, and no bus is in bit order (section 2.4).
   * - Supply feed
     - The chip feeds the supply pins as section 3 requires.
   * - Metal fill and density
     - The chip adds fill over the block and runs the kit's density rules
       on the merged layout (section 4).
   * - Extra DRC rules
     - The chip's run of the kit's extra DRC rules covers the block once
       fill is added. The block alone, without fill, passed them on the
       layouts of releases 1.0 to 1.4, 2.0 and 3.0 (runs 07, 16, 30, 33
       and 38, section 4).
   * - Clock insertion
     - The chip balances its clocks to the insertion delays of the timing
       views of the signed-off layout of the release it takes (sections 5.2
       and 11.5).
   * - Resets
     - Each reset is held low for at least 510 ns with its clock running
       (section 5.3).
   * - Scan order
     - The chain contents are the flow's chain list, which is not part of
       the hand-off (section 7).
   * - Shift timing
     - The views cover the functional mode only. The shift budgets of
       section 6.2 hold at the ports.
