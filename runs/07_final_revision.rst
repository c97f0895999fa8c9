.. ===========================================================================
.. 07_final_revision.rst
.. Final revision laid out and signed off
.. ===========================================================================

============================================
Run 07: Final Revision in the Frozen Outline
============================================

1. What was run
===============

The final revision (``design_drop.json``, IDENT 0x7D02) was laid out from
the flow of commit e5657f3 with ``make REVISION=drop eco``: synthesis, the
base revision's floorplan with its pins read from the base floorplan, scan
swap, placement, the 55 spare-cell groups, the clock trees, repair, routing,
a sign-off extraction and the ECO stage on sign-off's own parasitics (3
minutes 51 seconds, 4 and 8 threads). The whole sign-off then ran with
``signoff run signoff/sundress_tpd_drop.toml --record`` (8 minutes), and the
project's own scripts with ``make REVISION=drop signoff-scripts`` (17
seconds). The routed layout is shown below.

.. image:: ../doc/layout_routed_drop.png
   :width: 600

2. Earlier sign-offs, and the fixes
===================================

Three whole sign-offs of the final revision came before run 07, and each led
to a change of the flow's spare cells:

* On the flow of commit b975e5f the run gave SIGNOFF PASS with the grid fed
  along every TopMetal1 strap, but legalization had pushed the spare groups
  placed inside the SISO region out of it. Groups on points inside the
  region now join its group (commit 65d6c4d).
* On that flow the run failed one check, because the spare flops were sinks
  of the clock tree and legalization had moved them away from their leaf
  buffers:

  ::

    FAIL  clocks       14 of 16 items passed, 152 s
          fail slew/func/typ_1p20V_25C: 151.61 ps (at most 150), spare_29_5/CLK; 2 of 5819 pins over

  Every input of a spare cell, the flops' clocks included, is now tied low
  (commit b630e14), so no spare cell is a sink of the tree.
* On the flow of commit 09770fe the run gave SIGNOFF PASS, but all 55 spare
  groups stood in the SISO region: the step that joins free buffer trees to
  the region's group took in the spare cells, whose names have no unit. That
  step now leaves them out (commit e5657f3), and 28 groups stand in the
  region and 27 in the channels.

3. Results
==========

The sign-off run passed every check that applies:

::

  PASS  bench        16 of 16 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  frozen       3 of 3 items passed
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 200 points of power.sources; VSS at the 203 points of power.sources
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 94 of 20867 compare points rest on 20000 random cycles
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS sundress_tpd_drop: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's own timing on sign-off's parasitics and the sign-off figures are
given in the table below.

=======================  ===========  ===========  ==============
Figure                   Before ECO   After ECO    Sign-off
=======================  ===========  ===========  ==============
Setup, func, slow        +0.131 ns    +0.131 ns    +0.105 ns
Hold, func, fast         -0.024 ns    +0.040 ns    +0.035 ns
Setup, shift, slow                                 +3.007 ns
Hold, shift, fast                                  +0.035 ns
=======================  ===========  ===========  ==============

The main figures, recorded in ``runs/signoff.csv`` under
``sundress_tpd_drop``, are given in the table below.

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Die                                   2,163.36 x 1,360.80 um (2,943,900 um2)
Setup slack, func, slow / typ / fast  +0.105 / +1.306 / +1.618 ns
Hold slack, func, fast / slow         +0.035 / +0.239 ns
Power, workload                       108.0 mW
Static IR drop, chip's feed points    VDD 1.73 mV, VSS 1.94 mV (0.16%)
Clock latency, clk, slow              2.83 ns
Port skew                             0.31 ns
Clock-pin slew, typical               104 ps
Cells after synthesis                 38,334
Cell area                             738,363 um2
Wire length                           3.21 m, 359,628 vias
Router markers, DRC, LVS              0, clean (main rules), clean
Coverage, lines and branches          100%, 99.4%
Mutants caught, all and control       96.7%, 85%
Pair period and latency               6,281 and 6,291 cycles, spread 0
====================================  ==========================================

The frozen check found the pins, their order and the outline equal to the
base revision's floorplan, and the floorplan check found every macro in the
base's place and orientation. The project's own scripts passed: scan shift
through 9 chains of 122 to 706 flops (5,764 in all, the 55 spare flops
outside them), four-state reset on the RTL and the synthesized netlist, loop
delay 15 (x) and 11 (y, z) cycles, utilization 48.09% at the start of
placement (47.5% to 48.5%), and the floorplan check. The clock report gives
the figures below.

===============================  ==========  ==========
Figure                           Slow        Fast
===============================  ==========  ==========
``clk`` insertion, mean          2.646 ns    1.152 ns
``clk`` insertion, range         2.359 to    1.028 to
                                 3.068 ns    1.338 ns
Skew at the port registers       0.214 ns    0.109 ns
Macro clock advance              0.654 ns    0.278 ns
``ring_clk`` insertion           0.505 to    0.216 to
                                 0.511 ns    0.220 ns
===============================  ==========  ==========

Global routing left 999 tracks of overflow against the adjusted capacity
(Metal2 661, Metal3 180, Metal5 75), with the tightest area at 107% of what
detailed routing can fill and 0.1% of the die above 100%. Detailed routing
ended with 0 violations. The map is shown below.

.. image:: 07_congestion.png

The release bars were then run on the same layout with ``signoff run
signoff/sundress_tpd_drop.toml --release`` (9 minutes), which left out the kit's extra
DRC rules as a release of over 10,000 cells does:

::

  SIGNOFF PASS sundress_tpd_drop: 31 passed; not applicable: rebuilt, levels, faults

4. Not run
==========

The kit's extra DRC rules and its density rules were left out of this run
(``decks.extra_rules = false``). The extra rules ran once on this layout's
GDS in a run of their own (section 6). The density rules were not run,
because the block carries no metal fill: the chip adds it. The
``groute-overflow`` check fails (999 tracks) and stays open.

5. Worst paths
==============

The tables below were generated by ``scripts/worst_paths.py`` from the timing
reports of run 07's sign-off. The report gives the five worst paths of every
path group, so the five worst of a mode are among them. They are listed worst
first, with their number in the report, and slack is in ns as the report
prints it.

The five worst setup paths of the func mode at the slow corner (1.08 V, 125 C)
are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 24 24 8 10 28

   * - No.
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Clocks
     - What it does
   * - 11 of 20
     - ``u_access_crossbar/tag_row_q[20]$_DFF_P_``
     - ``u_access_crossbar/siso_extrinsic_b[39]$_DFFE_PP_``
     - 0.1052
     - clk to clk
     - Crossbar pipeline from the tag_row_q register into the extrinsic B output register.
   * - 12 of 20
     - ``u_access_crossbar/tag_row_q[21]$_DFF_P_``
     - ``u_cube_store/a_data_q[20]$_DFFE_PP_``
     - 0.1298
     - clk to clk
     - The crossbar's tag_row_q register into the cube store's bank 2 port A channel data register.
   * - 13 of 20
     - ``u_access_crossbar/tag_row_q[21]$_DFF_P_``
     - ``u_access_crossbar/siso_channel[56]$_DFFE_PP_``
     - 0.1720
     - clk to clk
     - Crossbar pipeline from the tag_row_q register into the channel output register.
   * - 14 of 20
     - ``u_access_crossbar/tag_row_q[20]$_DFF_P_``
     - ``u_access_crossbar/siso_extrinsic_a[39]$_DFFE_PP_``
     - 0.2277
     - clk to clk
     - Crossbar pipeline from the tag_row_q register into the extrinsic A output register.
   * - 15 of 20
     - ``u_access_crossbar/tag_valid_q[2]$_DFF_PP0_``
     - ``u_access_crossbar/half0_q[187]$_DFFE_PP_``
     - 0.2620
     - clk to clk
     - Crossbar pipeline from the tag_valid_q register into the half0_q register.

The report gives the worst setup path of the func mode as follows.

::

  Startpoint: u_access_crossbar/tag_row_q[20]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_access_crossbar/siso_extrinsic_b[39]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max
  ...
                                          0.1052   slack (MET)

The five worst setup paths of the shift mode at the slow corner (1.08 V, 125
C) are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 24 24 8 10 28

   * - No.
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Clocks
     - What it does
   * - 1 of 20
     - ``rst_n``
     - ``u_cube_store/a_enable_q[4]$_DFF_PP0_``
     - 3.0067
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 4 port A enable register (recovery), with the synchronizer bypassed by test_mode.
   * - 2 of 20
     - ``rst_n``
     - ``u_cube_store/b_enable_q[4]$_DFF_PP0_``
     - 3.0069
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 4 port B enable register (recovery), with the synchronizer bypassed by test_mode.
   * - 3 of 20
     - ``rst_n``
     - ``u_cube_store/a_write_q[4]$_DFF_PP0_``
     - 3.0237
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 4 port A write register (recovery), with the synchronizer bypassed by test_mode.
   * - 4 of 20
     - ``rst_n``
     - ``u_cube_store/b_enable_q[3]$_DFF_PP0_``
     - 4.0422
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 3 port B enable register (recovery), with the synchronizer bypassed by test_mode.
   * - 5 of 20
     - ``rst_n``
     - ``u_cube_store/a_write_q[3]$_DFF_PP0_``
     - 4.0439
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 3 port A write register (recovery), with the synchronizer bypassed by test_mode.

The report gives the worst setup path of the shift mode as follows.

::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_cube_store/a_enable_q[4]$_DFF_PP0_
            (recovery check against rising-edge clock clk)
  Path Group: asynchronous
  Path Type: max
  ...
                                          3.0067   slack (MET)

The five worst hold paths of the func mode at the fast corner (1.32 V, -40 C)
are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 24 24 8 10 28

   * - No.
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Clocks
     - What it does
   * - 6 of 15
     - ``u_component_siso/u_hamming_siso/tag[3][11]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/tag_2[11]$_DFF_P_``
     - 0.0347
     - clk to clk
     - Scan chain 5 link from the Hamming SISO's tag register into the parity SISO's tag_2 register.
   * - 7 of 15
     - ``u_component_siso/u_hamming_siso/through[2][0][0][7]$_DFF_P_``
     - ``u_cube_store/a_address_q[39]$_DFFE_PP_``
     - 0.0355
     - clk to clk
     - Scan chain 2 link from the Hamming SISO's through register into the cube store's bank 4 port A address register.
   * - 8 of 15
     - ``u_component_siso/u_hamming_siso/tag[6][1]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/channel_sign_2[12]$_DFF_P_``
     - 0.0364
     - clk to clk
     - Scan chain 5 link from the Hamming SISO's tag register into the parity SISO's channel_sign_2 register.
   * - 9 of 15
     - ``u_component_siso/u_hamming_siso/tag[2][11]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/tag_1[11]$_DFF_P_``
     - 0.0378
     - clk to clk
     - Scan chain 5 link from the Hamming SISO's tag register into the parity SISO's tag_1 register.
   * - 10 of 15
     - ``u_component_siso/u_hamming_siso/magnitude[6][1][1]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/apriori_1[8]$_DFF_P_``
     - 0.0387
     - clk to clk
     - Scan chain 3 link from the Hamming SISO's magnitude register into the parity SISO's apriori_1 register.

The report gives the worst hold path of the func mode as follows.

::

  Startpoint: u_component_siso/u_hamming_siso/tag[3][11]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_component_siso/u_parity_siso/tag_2[11]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min
  ...
                                          0.0347   slack (MET)

The five worst hold paths of the shift mode at the fast corner (1.32 V, -40 C)
are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 24 24 8 10 28

   * - No.
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Clocks
     - What it does
   * - 6 of 15
     - ``u_component_siso/u_hamming_siso/tag[3][11]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/tag_2[11]$_DFF_P_``
     - 0.0348
     - clk to clk
     - Scan chain 5 link from the Hamming SISO's tag register into the parity SISO's tag_2 register.
   * - 7 of 15
     - ``u_component_siso/u_hamming_siso/through[2][0][0][7]$_DFF_P_``
     - ``u_cube_store/a_address_q[39]$_DFFE_PP_``
     - 0.0355
     - clk to clk
     - Scan chain 2 link from the Hamming SISO's through register into the cube store's bank 4 port A address register.
   * - 8 of 15
     - ``u_component_siso/u_hamming_siso/tag[6][1]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/channel_sign_2[12]$_DFF_P_``
     - 0.0364
     - clk to clk
     - Scan chain 5 link from the Hamming SISO's tag register into the parity SISO's channel_sign_2 register.
   * - 9 of 15
     - ``u_component_siso/u_hamming_siso/tag[2][11]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/tag_1[11]$_DFF_P_``
     - 0.0378
     - clk to clk
     - Scan chain 5 link from the Hamming SISO's tag register into the parity SISO's tag_1 register.
   * - 10 of 15
     - ``u_component_siso/u_hamming_siso/magnitude[6][1][1]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/apriori_1[8]$_DFF_P_``
     - 0.0387
     - clk to clk
     - Scan chain 3 link from the Hamming SISO's magnitude register into the parity SISO's apriori_1 register.

The report gives the worst hold path of the shift mode as follows.

::

  Startpoint: u_component_siso/u_hamming_siso/tag[3][11]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_component_siso/u_parity_siso/tag_2[11]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min
  ...
                                          0.0348   slack (MET)

6. Extra DRC rules
==================

The kit's extra DRC rules, left out of every sign-off run of this size, ran
once on run 07's GDS (SHA-256 beginning f09dcd8e) in a run of their own,
outside CI: ``signoff run signoff/sundress_tpd_drop.toml -D decks=extra
--only drc`` on a copy of the layout. It took 41 minutes, beside other runs,
and found no marker:

::

  PASS  drc          3 of 3 items passed, 2471 s
        note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

The deck ran in six parts, given in the table below with their rules and run
times.

=======  ======================================  =========  ========
Part     Rules                                   Markers    Time
=======  ======================================  =========  ========
0        194, from NW.a (wells and front end)    0          36 min
1        LU.a (latch-up)                         0          5 min
2        LU.d                                    0          7 min
3        LU.d1                                   0          7 min
4        LU.c, LU.c1                             0          39 min
5        93, from M1.c (metals and vias)         0          4 min
=======  ======================================  =========  ========

An earlier layout of the final revision (flow of commit b975e5f) passed the
same run in 39 minutes. The density rules were not run, because the block
carries no metal fill.
