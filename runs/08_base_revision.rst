.. ===========================================================================
.. 08_base_revision.rst
.. Base revision signed off again on the shared flow
.. ===========================================================================

==========================================
Run 08: Base Revision on the Shared Flow
==========================================

1. What was run
===============

The base revision (``design.json``, IDENT 0x7D01) was rebuilt from the flow
of commit e5657f3 with ``make eco``, the same flow as the final revision's
run 07: the edge channels beside the middle row of macros, the spare cells,
200 global-route rounds and the ECO's delay cells for hold ends left short
(3 minutes 20 seconds). The whole sign-off then ran with ``signoff run
signoff/sundress_tpd.toml --record`` (8 minutes), with the grid fed at the
chip's TopMetal2 crossings, and the project's own scripts with ``make
signoff-scripts``. The routed layout is shown below.

.. image:: ../doc/layout_routed.png
   :width: 600

2. Earlier sign-off, and the fix
================================

The layout of the flow of commit ff8a3d2, checked with ``--only
parasitics,slack,clocks,electrical``, missed hold at the fast corner by 11
ps:

::

  FAIL  slack        41 of 42 items passed, 96 s
        fail hold/func/fast_1p32V_m40C: -0.010692 ns (at least 0), u_cube_store/a_address_q[17]$_DFFE_PP_/Q to u_cube_store/u_bank_1/u_sram/A_ADDR[8]; 2 of 10564 endpoints miss, by 0.01667 ns in all

The ECO's hold repair had left two ends short of its margin. The ECO stage
now gives every end still below 0.02 ns at the fast corner a delay cell at
its load pin, where the slow corner's setup slack at that end is over 1 ns
(commit 09770fe). In run 08 the repair reached its margin at every end, and
no delay cell was needed. Runs 07 and 08 also carry the spare-cell changes
that run 07's record gives.

3. Results
==========

The sign-off run passed every check that applies:

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 200 points of power.sources; VSS at the 203 points of power.sources
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 92 of 18314 compare points rest on 20000 random cycles
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS sundress_tpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO's own timing on sign-off's parasitics and the sign-off figures are
given in the table below.

=======================  ===========  ===========  ==============
Figure                   Before ECO   After ECO    Sign-off
=======================  ===========  ===========  ==============
Setup, func, slow        +0.184 ns    +0.184 ns    +0.141 ns
Hold, func, fast         +0.003 ns    +0.041 ns    +0.038 ns
Setup, shift, slow                                 +4.581 ns
Hold, shift, fast                                  +0.038 ns
=======================  ===========  ===========  ==============

The main figures, recorded in ``runs/signoff.csv`` under ``sundress_tpd``,
are given in the table below beside run 05's.

====================================  ==========================  ==================
Figure                                Run 08                      Run 05
====================================  ==========================  ==================
Setup slack, func, slow / fast        +0.141 / +1.676 ns          +0.291 / +1.657 ns
Hold slack, func, fast / slow         +0.038 / +0.182 ns          +0.040 / +0.199 ns
Power, workload                       106.1 mW                    105.3 mW
Static IR drop                        VDD 1.76 mV, VSS 2.45 mV    1.44 mV, every
                                      (0.20%), chip's feed        strap fed along
                                      points                      its length
Clock latency, clk, slow              2.57 ns                     1.97 ns
Port skew                             0.25 ns                     0.32 ns
Clock-pin slew, typical               133 ps                      127 ps
Cell area                             667,233 um2                 656,568 um2
Wire length                           2.98 m                      2.96 m
Global-route overflow                 850 tracks                  2,128 tracks
Coverage, lines and branches          100%, 99.4%                 100%, 99.4%
Mutants caught, all and control       96.7%, 85%                  96.7%, 85%
====================================  ==========================  ==================

The project's own scripts passed: scan shift through 9 chains of 90 to 603
flops (4,913 in all, the 55 spare flops outside them), four-state reset on the
RTL and the synthesized netlist, loop delay 15 (x) and 11 (y, z) cycles,
utilization 43.62% at the start of placement, and the floorplan check. The
clock report gives the figures below.

===============================  ==========  ==========
Figure                           Slow        Fast
===============================  ==========  ==========
``clk`` insertion, mean          2.425 ns    1.052 ns
``clk`` insertion, range         2.159 to    0.949 to
                                 2.752 ns    1.219 ns
Skew at the port registers       0.240 ns    0.100 ns
Macro clock advance              0.584 ns    0.255 ns
``ring_clk`` insertion           0.439 to    0.189 to
                                 0.442 ns    0.191 ns
===============================  ==========  ==========

Global routing left 850 tracks of overflow against the adjusted capacity
(Metal2 372, Metal3 303, Metal5 115), with the tightest area at 104% of what
detailed routing can fill and 0.1% of the die above 100%. Detailed routing
ended with 0 violations. The map is shown below.

.. image:: 08_congestion.png

The release bars were then run on the same layout with ``signoff run
signoff/sundress_tpd.toml --release`` (9 minutes), which left out the kit's extra
DRC rules as a release of over 10,000 cells does:

::

  SIGNOFF PASS sundress_tpd: 30 passed; not applicable: rebuilt, levels, faults

4. Not run
==========

The kit's extra DRC rules and its density rules were left out
(``decks.extra_rules = false``). The ``groute-overflow`` check fails (850
tracks) and stays open.

5. Worst paths
==============

The tables below were generated by ``scripts/worst_paths.py`` from the timing
reports of run 08's sign-off. The report gives the five worst paths of every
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
     - ``u_extrinsic_update/update_half$_DFF_PP0_``
     - ``u_cube_store/b_address_q[17]$_DFFE_PP_``
     - 0.1412
     - clk to clk
     - The extrinsic update's update_half register into the cube store's bank 1 port B address register.
   * - 12 of 20
     - ``u_extrinsic_update/update_half$_DFF_PP0_``
     - ``u_cube_store/b_address_q[8]$_DFFE_PP_``
     - 0.1523
     - clk to clk
     - The extrinsic update's update_half register into the cube store's bank 0 port B address register.
   * - 13 of 20
     - ``u_access_crossbar/frame1_due_q$_DFF_PP0_``
     - ``u_access_crossbar/siso_channel[55]$_DFFE_PP_``
     - 0.2000
     - clk to clk
     - Crossbar pipeline from the frame1_due_q register into the channel output register.
   * - 14 of 20
     - ``u_component_siso/out_extrinsic[47]$_DFF_P_``
     - ``u_extrinsic_update/frame1_q[21]$_DFFE_PP_``
     - 0.2114
     - clk to clk
     - The component SISO's output extrinsic register into the extrinsic update's frame1_q register.
   * - 15 of 20
     - ``u_component_siso/out_extrinsic[47]$_DFF_P_``
     - ``u_extrinsic_update/frame0_q[21]$_DFFE_PP_``
     - 0.2487
     - clk to clk
     - The component SISO's output extrinsic register into the extrinsic update's frame0_q register.

The report gives the worst setup path of the func mode as follows.

::

  Startpoint: u_extrinsic_update/update_half$_DFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_cube_store/b_address_q[17]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max
  ...
                                          0.1412   slack (MET)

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
     - 4.5810
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 4 port A enable register (recovery), with the synchronizer bypassed by test_mode.
   * - 2 of 20
     - ``rst_n``
     - ``u_cube_store/a_write_q[4]$_DFF_PP0_``
     - 4.5815
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 4 port A write register (recovery), with the synchronizer bypassed by test_mode.
   * - 3 of 20
     - ``rst_n``
     - ``u_cube_store/b_enable_q[4]$_DFF_PP0_``
     - 4.5819
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 4 port B enable register (recovery), with the synchronizer bypassed by test_mode.
   * - 4 of 20
     - ``rst_n``
     - ``u_cube_store/a_write_q[3]$_DFF_PP0_``
     - 4.6373
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 3 port A write register (recovery), with the synchronizer bypassed by test_mode.
   * - 5 of 20
     - ``rst_n``
     - ``u_cube_store/a_enable_q[3]$_DFF_PP0_``
     - 4.8737
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 3 port A enable register (recovery), with the synchronizer bypassed by test_mode.

The report gives the worst setup path of the shift mode as follows.

::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_cube_store/a_enable_q[4]$_DFF_PP0_
            (recovery check against rising-edge clock clk)
  Path Group: asynchronous
  Path Type: max
  ...
                                          4.5810   slack (MET)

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
     - ``u_component_siso/u_parity_siso/apriori_1[67]$_DFF_P_``
     - ``u_component_siso/u_hamming_siso/hard[5][8]$_DFF_P_``
     - 0.0379
     - clk to clk
     - Scan chain 3 link from the parity SISO's apriori_1 register into the Hamming SISO's hard register.
   * - 7 of 15
     - ``u_component_siso/u_parity_siso/apriori_2[54]$_DFF_P_``
     - ``u_component_siso/u_hamming_siso/low_sum[3][2][5]$_DFF_P_``
     - 0.0409
     - clk to clk
     - Scan chain 3 link from the parity SISO's apriori_2 register into the Hamming SISO's low_sum register.
   * - 8 of 15
     - ``u_component_siso/u_parity_siso/apriori_1[54]$_DFF_P_``
     - ``u_component_siso/u_hamming_siso/through[3][0][3][7]$_DFF_P_``
     - 0.0415
     - clk to clk
     - Scan chain 3 link from the parity SISO's apriori_1 register into the Hamming SISO's through register.
   * - 9 of 15
     - ``u_component_siso/u_parity_siso/apriori_2[57]$_DFF_P_``
     - ``u_component_siso/u_hamming_siso/high_sum[3][2][5]$_DFF_P_``
     - 0.0423
     - clk to clk
     - Scan chain 3 link from the parity SISO's apriori_2 register into the Hamming SISO's high_sum register.
   * - 10 of 15
     - ``u_component_siso/u_parity_siso/apriori_1[45]$_DFF_P_``
     - ``u_component_siso/apriori[40]$_DFF_P_``
     - 0.0440
     - clk to clk
     - Scan chain 4 link from the parity SISO's apriori_1 register into the component SISO's a-priori register.

The report gives the worst hold path of the func mode as follows.

::

  Startpoint: u_component_siso/u_parity_siso/apriori_1[67]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_component_siso/u_hamming_siso/hard[5][8]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min
  ...
                                          0.0379   slack (MET)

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
     - ``u_component_siso/u_parity_siso/apriori_1[67]$_DFF_P_``
     - ``u_component_siso/u_hamming_siso/hard[5][8]$_DFF_P_``
     - 0.0380
     - clk to clk
     - Scan chain 3 link from the parity SISO's apriori_1 register into the Hamming SISO's hard register.
   * - 7 of 15
     - ``u_component_siso/u_parity_siso/apriori_2[54]$_DFF_P_``
     - ``u_component_siso/u_hamming_siso/low_sum[3][2][5]$_DFF_P_``
     - 0.0409
     - clk to clk
     - Scan chain 3 link from the parity SISO's apriori_2 register into the Hamming SISO's low_sum register.
   * - 8 of 15
     - ``u_component_siso/u_parity_siso/apriori_1[54]$_DFF_P_``
     - ``u_component_siso/u_hamming_siso/through[3][0][3][7]$_DFF_P_``
     - 0.0415
     - clk to clk
     - Scan chain 3 link from the parity SISO's apriori_1 register into the Hamming SISO's through register.
   * - 9 of 15
     - ``u_component_siso/u_parity_siso/apriori_2[57]$_DFF_P_``
     - ``u_component_siso/u_hamming_siso/high_sum[3][2][5]$_DFF_P_``
     - 0.0423
     - clk to clk
     - Scan chain 3 link from the parity SISO's apriori_2 register into the Hamming SISO's high_sum register.
   * - 10 of 15
     - ``u_component_siso/u_parity_siso/apriori_1[45]$_DFF_P_``
     - ``u_component_siso/apriori[40]$_DFF_P_``
     - 0.0440
     - clk to clk
     - Scan chain 4 link from the parity SISO's apriori_1 register into the component SISO's a-priori register.

The report gives the worst hold path of the shift mode as follows.

::

  Startpoint: u_component_siso/u_parity_siso/apriori_1[67]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_component_siso/u_hamming_siso/hard[5][8]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min
  ...
                                          0.0380   slack (MET)
