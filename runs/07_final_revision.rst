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
the flow of commit 09770fe with ``make REVISION=drop eco``: synthesis, the
base revision's floorplan with its pins read from the base floorplan, scan
swap, placement, the 55 spare-cell groups, the clock trees, repair, routing,
a sign-off extraction and the ECO stage on sign-off's own parasitics (5
minutes 44 seconds, 4 and 8 threads). The whole sign-off then ran with
``signoff run signoff/sundress_tpd_drop.toml --record`` (9 minutes), and the
project's own scripts with ``make REVISION=drop signoff-scripts`` (28
seconds). The routed layout is shown below.

.. image:: ../doc/layout_routed_drop.png
   :width: 600

2. Earlier sign-offs, and the fixes
===================================

The first whole sign-off of the final revision, on the flow of commit
b975e5f, gave SIGNOFF PASS with the grid fed along every TopMetal1 strap,
but a count of the spare cells in that layout found that legalization had
pushed the 28 spare groups placed inside the SISO region out of it. Groups on
points inside the region now join its group (commit 65d6c4d). The second
whole sign-off, on that flow, failed one check:

::

  FAIL  clocks       14 of 16 items passed, 152 s
        fail slew/func/typ_1p20V_25C: 151.61 ps (at most 150), spare_29_5/CLK; 2 of 5819 pins over

The spare flops were sinks of the clock tree, and legalization had moved
them away from their leaf buffers. Every input of a spare cell, the flops'
clocks included, is now tied low (commit b630e14), so no spare cell is a sink
of the tree, and the flow's constraint check leaves their pins out. Run 07 is
the third whole sign-off, and 196 of the 385 spare cells stand in the SISO
region.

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
        note: not a full proof: 93 of 20867 compare points rest on 20000 random cycles
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS sundress_tpd_drop: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's own timing on sign-off's parasitics and the sign-off figures are
given in the table below.

=======================  ===========  ===========  ==============
Figure                   Before ECO   After ECO    Sign-off
=======================  ===========  ===========  ==============
Setup, func, slow        -0.184 ns    +0.095 ns    +0.040 ns
Hold, func, fast         -0.201 ns    +0.041 ns    +0.024 ns
Setup, shift, slow                                 +6.957 ns
Hold, shift, fast                                  +0.024 ns
=======================  ===========  ===========  ==============

The main figures, recorded in ``runs/signoff.csv`` under
``sundress_tpd_drop``, are given in the table below.

====================================  ===========================
Figure                                Value
====================================  ===========================
Die                                   2,163.36 x 1,360.80 um (2,943,900 um2)
Setup slack, func, slow / typ / fast  +0.040 / +1.211 / +1.526 ns
Hold slack, func, fast / slow         +0.024 / +0.235 ns
Power, workload                       108.3 mW
Static IR drop, chip's feed points    VDD 1.68 mV (0.14%), VSS 1.50 mV (0.13%)
Clock latency, clk, slow              2.35 ns
Port skew                             0.42 ns
Clock-pin slew, typical               142 ps
Cells after synthesis                 38,334
Cell area                             741,021 um2
Wire length                           3.20 m, 362,512 vias
Router markers, DRC, LVS              0, clean (main rules), clean
Coverage, lines and branches          100%, 99.4%
Mutants caught, all and control       96.7%, 85%
Pair period and latency               6,281 and 6,291 cycles, spread 0
====================================  ===========================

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
``clk`` insertion, mean          2.173 ns    0.951 ns
``clk`` insertion, range         1.786 to    0.769 to
                                 2.573 ns    1.143 ns
Skew at the port registers       0.387 ns    0.181 ns
Macro clock advance              0.675 ns    0.298 ns
``ring_clk`` insertion           0.431 to    0.191 to
                                 0.443 ns    0.197 ns
===============================  ==========  ==========

Global routing left 675 tracks of overflow against the adjusted capacity
(Metal2 315, Metal3 221, Metal5 91), with the tightest area at 102% of what
detailed routing can fill and none of the die above 100%. Detailed routing
ended with 0 violations. The map is shown below.

.. image:: 07_congestion.png

4. Not run
==========

The kit's extra DRC rules and its density rules were left out of this run
(``decks.extra_rules = false``). The extra rules ran once on this layout's
GDS in a run of their own, in section 6 below. The density rules were not
run, because the block carries no metal fill: the chip adds it. The
``groute-overflow`` check fails (675 tracks) and stays open.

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
     - ``u_component_siso/out_apriori[79]$_DFF_P_``
     - ``u_extrinsic_update/hd_out_data[25]$_DFFE_PP0P_``
     - 0.0399
     - clk to clk
     - The component SISO's output a-priori register into the extrinsic update's output beat register.
   * - 12 of 20
     - ``u_access_crossbar/frame1_due_q$_DFF_PP0_``
     - ``u_access_crossbar/siso_channel[54]$_DFFE_PP_``
     - 0.1820
     - clk to clk
     - Crossbar pipeline from the frame1_due_q register into the channel output register.
   * - 13 of 20
     - ``u_extrinsic_update/update_half$_DFF_PP0_``
     - ``u_cube_store/b_address_q[4]$_DFFE_PP_``
     - 0.1924
     - clk to clk
     - The extrinsic update's update_half register into the cube store's bank 0 port B address register.
   * - 14 of 20
     - ``u_access_crossbar/frame1_due_q$_DFF_PP0_``
     - ``u_access_crossbar/siso_channel[22]$_DFFE_PP_``
     - 0.2654
     - clk to clk
     - Crossbar pipeline from the frame1_due_q register into the channel output register.
   * - 15 of 20
     - ``u_access_crossbar/frame1_due_q$_DFF_PP0_``
     - ``u_access_crossbar/siso_channel[18]$_DFFE_PP_``
     - 0.2673
     - clk to clk
     - Crossbar pipeline from the frame1_due_q register into the channel output register.

The report gives the worst setup path of the func mode as follows.

::

  Startpoint: u_component_siso/out_apriori[79]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_extrinsic_update/hd_out_data[25]$_DFFE_PP0P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max
  ...
                                          0.0399   slack (MET)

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
     - ``u_input_buffer/read_count_q[5]$_DFF_PP0_``
     - 6.9568
     - clk to clk
     - Reset port rst_n into the reset of the input buffer's read_count_q register (recovery), with the synchronizer bypassed by test_mode.
   * - 2 of 20
     - ``rst_n``
     - ``u_input_buffer/read_count_q[4]$_DFF_PP0_``
     - 6.9572
     - clk to clk
     - Reset port rst_n into the reset of the input buffer's read_count_q register (recovery), with the synchronizer bypassed by test_mode.
   * - 3 of 20
     - ``rst_n``
     - ``u_input_buffer/read_count_q[6]$_DFF_PP0_``
     - 6.9572
     - clk to clk
     - Reset port rst_n into the reset of the input buffer's read_count_q register (recovery), with the synchronizer bypassed by test_mode.
   * - 4 of 20
     - ``rst_n``
     - ``u_input_buffer/read_count_q[7]$_DFF_PP0_``
     - 6.9578
     - clk to clk
     - Reset port rst_n into the reset of the input buffer's read_count_q register (recovery), with the synchronizer bypassed by test_mode.
   * - 5 of 20
     - ``rst_n``
     - ``u_input_buffer/write_q[1]$_DFF_PP0_``
     - 7.0261
     - clk to clk
     - Reset port rst_n into the reset of the input buffer's write_q register (recovery), with the synchronizer bypassed by test_mode.

The report gives the worst setup path of the shift mode as follows.

::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_input_buffer/read_count_q[5]$_DFF_PP0_
            (recovery check against rising-edge clock clk)
  Path Group: asynchronous
  Path Type: max
  ...
                                          6.9568   slack (MET)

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
     - ``u_component_siso/u_hamming_siso/minimum_other[1][6]$_DFF_P_``
     - ``u_component_siso/out_extrinsic[15]$_DFF_P_``
     - 0.0236
     - clk to clk
     - The Hamming SISO's minimum_other register into the component SISO's output extrinsic register.
   * - 7 of 15
     - ``u_component_siso/u_hamming_siso/minimum_same[8][0]$_DFF_P_``
     - ``u_component_siso/out_extrinsic[64]$_DFF_P_``
     - 0.0258
     - clk to clk
     - The Hamming SISO's minimum_same register into the component SISO's output extrinsic register.
   * - 8 of 15
     - ``u_component_siso/u_hamming_siso/minimum_other[0][6]$_DFF_P_``
     - ``u_component_siso/out_extrinsic[7]$_DFF_P_``
     - 0.0308
     - clk to clk
     - The Hamming SISO's minimum_other register into the component SISO's output extrinsic register.
   * - 9 of 15
     - ``u_component_siso/u_hamming_siso/minimum_same[1][0]$_DFF_P_``
     - ``u_component_siso/out_extrinsic[9]$_DFF_P_``
     - 0.0334
     - clk to clk
     - The Hamming SISO's minimum_same register into the component SISO's output extrinsic register.
   * - 10 of 15
     - ``u_component_siso/u_hamming_siso/minimum_same[3][0]$_DFF_P_``
     - ``u_component_siso/out_extrinsic[25]$_DFF_P_``
     - 0.0375
     - clk to clk
     - The Hamming SISO's minimum_same register into the component SISO's output extrinsic register.

The report gives the worst hold path of the func mode as follows.

::

  Startpoint: u_component_siso/u_hamming_siso/minimum_other[1][6]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_component_siso/out_extrinsic[15]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min
  ...
                                          0.0236   slack (MET)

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
     - ``u_component_siso/u_hamming_siso/minimum_other[1][6]$_DFF_P_``
     - ``u_component_siso/out_extrinsic[15]$_DFF_P_``
     - 0.0236
     - clk to clk
     - The Hamming SISO's minimum_other register into the component SISO's output extrinsic register.
   * - 7 of 15
     - ``u_component_siso/u_hamming_siso/minimum_same[8][0]$_DFF_P_``
     - ``u_component_siso/out_extrinsic[64]$_DFF_P_``
     - 0.0258
     - clk to clk
     - The Hamming SISO's minimum_same register into the component SISO's output extrinsic register.
   * - 8 of 15
     - ``u_component_siso/u_hamming_siso/minimum_other[0][6]$_DFF_P_``
     - ``u_component_siso/out_extrinsic[7]$_DFF_P_``
     - 0.0309
     - clk to clk
     - The Hamming SISO's minimum_other register into the component SISO's output extrinsic register.
   * - 9 of 15
     - ``u_component_siso/u_hamming_siso/minimum_same[1][0]$_DFF_P_``
     - ``u_component_siso/out_extrinsic[9]$_DFF_P_``
     - 0.0334
     - clk to clk
     - The Hamming SISO's minimum_same register into the component SISO's output extrinsic register.
   * - 10 of 15
     - ``u_component_siso/u_hamming_siso/minimum_same[3][0]$_DFF_P_``
     - ``u_component_siso/out_extrinsic[25]$_DFF_P_``
     - 0.0375
     - clk to clk
     - The Hamming SISO's minimum_same register into the component SISO's output extrinsic register.

The report gives the worst hold path of the shift mode as follows.

::

  Startpoint: u_component_siso/u_hamming_siso/minimum_other[1][6]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_component_siso/out_extrinsic[15]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min
  ...
                                          0.0236   slack (MET)
