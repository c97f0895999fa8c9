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
of commit 09770fe with ``make eco``, the same flow as the final revision's
run 07: the edge channels beside the middle row of macros, the spare cells,
200 global-route rounds and the ECO's delay cells for hold ends left short
(5 minutes 29 seconds). The whole sign-off then ran with ``signoff run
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
no delay cell was needed.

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
Setup, func, slow        +0.089 ns    +0.089 ns    +0.079 ns
Hold, func, fast         -0.043 ns    +0.040 ns    +0.032 ns
Setup, shift, slow                                 +4.166 ns
Hold, shift, fast                                  +0.032 ns
=======================  ===========  ===========  ==============

The main figures, recorded in ``runs/signoff.csv`` under ``sundress_tpd``,
are given in the table below beside run 05's.

====================================  ==========================  ==================
Figure                                Run 08                      Run 05
====================================  ==========================  ==================
Setup slack, func, slow / fast        +0.079 / +1.492 ns          +0.291 / +1.657 ns
Hold slack, func, fast / slow         +0.032 / +0.168 ns          +0.040 / +0.199 ns
Power, workload                       106.7 mW                    105.3 mW
Static IR drop                        VDD 1.71 mV, VSS 1.74 mV    1.44 mV, every
                                      (0.14%), chip's feed        strap fed along
                                      points                      its length
Clock latency, clk, slow              2.94 ns                     1.97 ns
Port skew                             0.23 ns                     0.32 ns
Clock-pin slew, typical               105 ps                      127 ps
Cell area                             670,020 um2                 656,568 um2
Wire length                           3.01 m                      2.96 m
Global-route overflow                 660 tracks                  2,128 tracks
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
``clk`` insertion, mean          2.746 ns    1.205 ns
``clk`` insertion, range         2.633 to    1.121 to
                                 2.903 ns    1.292 ns
Skew at the port registers       0.122 ns    0.086 ns
Macro clock advance              0.428 ns    0.193 ns
``ring_clk`` insertion           0.373 to    0.166 to
                                 0.377 ns    0.169 ns
===============================  ==========  ==========

Global routing left 660 tracks of overflow against the adjusted capacity
(Metal2 275, Metal3 251, Metal5 96), with the tightest area at 103% of what
detailed routing can fill and 0.1% of the die above 100%. Detailed routing
ended with 0 violations. The map is shown below.

.. image:: 08_congestion.png

4. Not run
==========

The kit's extra DRC rules and its density rules were left out
(``decks.extra_rules = false``). The ``groute-overflow`` check fails (660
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
     - ``u_access_crossbar/tag_first_q[2]$_DFF_P_``
     - ``u_cube_store/a_address_q[9]$_DFFE_PP_``
     - 0.0791
     - clk to clk
     - The crossbar's tag_first_q register into the cube store's bank 1 port A address register.
   * - 12 of 20
     - ``u_cube_store/u_bank_5/u_sram``
     - ``u_cube_store/bank_data[178]$_DFF_P_``
     - 0.1662
     - clk to clk
     - Bank 5 SRAM port A read data into the cube store's bank 5 capture register.
   * - 13 of 20
     - ``u_access_crossbar/tag_first_q[2]$_DFF_P_``
     - ``u_cube_store/a_address_q[0]$_DFFE_PP_``
     - 0.1691
     - clk to clk
     - The crossbar's tag_first_q register into the cube store's bank 0 port A address register.
   * - 14 of 20
     - ``u_access_crossbar/tag_row_q[21]$_DFF_P_``
     - ``u_access_crossbar/siso_extrinsic_a[50]$_DFFE_PP_``
     - 0.1889
     - clk to clk
     - Crossbar pipeline from the tag_row_q register into the extrinsic A output register.
   * - 15 of 20
     - ``u_access_crossbar/tag_first_q[2]$_DFF_P_``
     - ``u_cube_store/a_address_q[10]$_DFFE_PP_``
     - 0.1906
     - clk to clk
     - The crossbar's tag_first_q register into the cube store's bank 1 port A address register.

The report gives the worst setup path of the func mode as follows.

::

  Startpoint: u_access_crossbar/tag_first_q[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_cube_store/a_address_q[9]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max
  ...
                                          0.0791   slack (MET)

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
     - ``u_input_buffer/write_q[1]$_DFF_PP0_``
     - 4.1656
     - clk to clk
     - Reset port rst_n into the reset of the input buffer's write_q register (recovery), with the synchronizer bypassed by test_mode.
   * - 2 of 20
     - ``rst_n``
     - ``u_cube_store/a_enable_q[3]$_DFF_PP0_``
     - 4.3714
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 3 port A enable register (recovery), with the synchronizer bypassed by test_mode.
   * - 3 of 20
     - ``rst_n``
     - ``u_cube_store/b_enable_q[3]$_DFF_PP0_``
     - 4.3715
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 3 port B enable register (recovery), with the synchronizer bypassed by test_mode.
   * - 4 of 20
     - ``rst_n``
     - ``u_cube_store/a_write_q[3]$_DFF_PP0_``
     - 4.3723
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 3 port A write register (recovery), with the synchronizer bypassed by test_mode.
   * - 5 of 20
     - ``rst_n``
     - ``u_register_ring/u_core_domain/drop_count[10]$_DFF_PP0_``
     - 4.5919
     - clk to clk
     - Reset port rst_n into the reset of the register ring core side's drop_count register (recovery), with the synchronizer bypassed by test_mode.

The report gives the worst setup path of the shift mode as follows.

::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_input_buffer/write_q[1]$_DFF_PP0_
            (recovery check against rising-edge clock clk)
  Path Group: asynchronous
  Path Type: max
  ...
                                          4.1656   slack (MET)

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
     - ``u_component_siso/u_hamming_siso/magnitude[6][15][0]$_DFF_P_``
     - ``u_component_siso/out_apriori[91]$_DFF_P_``
     - 0.0317
     - clk to clk
     - The Hamming SISO's magnitude register into the component SISO's output a-priori register.
   * - 7 of 15
     - ``u_component_siso/u_hamming_siso/low_sum[3][3][4]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/apriori_1[61]$_DFF_P_``
     - 0.0441
     - clk to clk
     - Scan chain 4 link from the Hamming SISO's low_sum register into the parity SISO's apriori_1 register.
   * - 8 of 15
     - ``u_cube_store/b_enable_q[1]$_DFF_PP0_``
     - ``u_cube_store/u_bank_1/u_sram``
     - 0.0446
     - clk to clk
     - The cube store's bank 1 port B enable register into bank 1 SRAM port B enable.
   * - 9 of 15
     - ``u_component_siso/u_hamming_siso/magnitude[6][4][0]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/apriori_1[32]$_DFF_P_``
     - 0.0448
     - clk to clk
     - Scan chain 4 link from the Hamming SISO's magnitude register into the parity SISO's apriori_1 register.
   * - 10 of 15
     - ``u_component_siso/u_hamming_siso/magnitude[3][2][2]$_DFF_P_``
     - ``u_component_siso/apriori[9]$_DFF_P_``
     - 0.0448
     - clk to clk
     - Scan chain 4 link from the Hamming SISO's magnitude register into the component SISO's a-priori register.

The report gives the worst hold path of the func mode as follows.

::

  Startpoint: u_component_siso/u_hamming_siso/magnitude[6][15][0]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_component_siso/out_apriori[91]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min
  ...
                                          0.0317   slack (MET)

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
     - ``u_component_siso/u_hamming_siso/magnitude[6][15][0]$_DFF_P_``
     - ``u_component_siso/out_apriori[91]$_DFF_P_``
     - 0.0318
     - clk to clk
     - The Hamming SISO's magnitude register into the component SISO's output a-priori register.
   * - 7 of 15
     - ``u_component_siso/u_hamming_siso/low_sum[3][3][4]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/apriori_1[61]$_DFF_P_``
     - 0.0441
     - clk to clk
     - Scan chain 4 link from the Hamming SISO's low_sum register into the parity SISO's apriori_1 register.
   * - 8 of 15
     - ``u_component_siso/u_hamming_siso/magnitude[6][4][0]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/apriori_1[32]$_DFF_P_``
     - 0.0448
     - clk to clk
     - Scan chain 4 link from the Hamming SISO's magnitude register into the parity SISO's apriori_1 register.
   * - 9 of 15
     - ``u_component_siso/u_hamming_siso/magnitude[3][2][2]$_DFF_P_``
     - ``u_component_siso/apriori[9]$_DFF_P_``
     - 0.0448
     - clk to clk
     - Scan chain 4 link from the Hamming SISO's magnitude register into the component SISO's a-priori register.
   * - 10 of 15
     - ``u_component_siso/u_hamming_siso/hard[1][13]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/apriori_2[83]$_DFF_P_``
     - 0.0450
     - clk to clk
     - Scan chain 5 link from the Hamming SISO's hard register into the parity SISO's apriori_2 register.

The report gives the worst hold path of the shift mode as follows.

::

  Startpoint: u_component_siso/u_hamming_siso/magnitude[6][15][0]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_component_siso/out_apriori[91]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min
  ...
                                          0.0318   slack (MET)
