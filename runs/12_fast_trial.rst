.. ===========================================================================
.. 12_fast_trial.rst
.. Speed grade trial: release 1.1's RTL at 8.00 ns on release 1.0's floorplan
.. ===========================================================================

===================================================
Run 12: Speed Grade Trial at 8.00 ns, Before Change
===================================================

1. What was run
===============

Release 1.1's patched RTL (``build/metal/rtl``, IDENT 0x7D03), with no unit
of the grade in ``fast/rtl/``, was synthesized at the grade's 8.00 ns clock
and laid out with ``make REVISION=fast groute`` from commit f497f97 on
release 1.0's floorplan: the base revision's outline, macros, region and
pins, scan swap, global placement, chain stitching, the 55 spare groups,
placement repair, the clock trees with the macro clock advance asked at
0.65 ns (release 1.0: 0.35), repair and global route, with release 1.0's
settings otherwise. The constraints are ``constraints/fast/``: clk at 8.00
ns, setup uncertainty 0.25 ns, hold 0.05 ns, 5% OCV derates on cells and
nets, the port budgets of 3.8, 4.2 and 20 ns. The flow ran to global route
in under a minute and a half, 4 and 8 threads.

The endpoints of the placed design (``3_place``, clocks ideal, before any
timing repair) were then listed by slack and path group with
``flow/fast_paths.tcl``, which sets the planned 0.9 ns of macro clock
advance on the macro clock pins as a latency and times the slow corner on
the placement's wire estimates. The same layout was then routed and judged
by sign-off's extraction and slack check (``make REVISION=fast eco``),
before any change.

2. Size and utilization
=======================

The table below compares the trial's synthesis with release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (8.47 ns)
     - Trial (8.00 ns)
   * - Cells after synthesis
     - 38,344
     - 36,688
   * - Registers
     - 5,764
     - 5,764
   * - Synthesis area (um2, macros included)
     - 2,077,341
     - 2,068,973
   * - Starting utilization (scan twins counted)
     - 48.1%
     - 47.5%
   * - Utilization placed / after repair
     - 51.8% / 53.4%
     - 51.1% / 52.7%
   * - SISO region density placed / at global route
     - 72.8% / 74.4%
     - 71.6% / 73.6%
   * - Global-route overflow (tracks)
     - 999
     - 780
   * - Tightest global-route area
     - 107% of what detailed routing can fill
     - 103%

Synthesis at 8.00 ns gave 1,656 fewer cells than release 1.0's synthesis at
8.47 ns, so the trial starts at 47.5%, below the final revision's 48%, not
at the 49 to 50% that the plan's review feared (finding 23 of the project's
review). The SISO region is 1.2 points less dense and the overflow 219
tracks less than release 1.0's.

3. Endpoints by path group
==========================

The setup endpoints of the placed trial at the slow corner, with the macro
clock advance of 0.9 ns modelled, are given below, worst group first
(``build/flow_fast/reports/trial_place.endpoints.rpt`` of the trial). The
columns count endpoints with less slack than 0, 0.1, 0.25 and 0.5 ns.

::

  # Setup endpoints of trial_place by path group, slow corner, 12710 endpoints
  group                                        endpoints  worst_ns      <0    <0.1   <0.25    <0.5
  register to u_extrinsic_update                   1848    -0.368       2       2       2       3
  to output port                                     76    -0.092       1       1       2       5
  macro read to u_cube_store                        256     0.232       0       0       1       4
  register to u_component_siso/u_hamming_siso      5241     0.272       0       0       0      36
  register to u_cube_store                          915     0.372       0       0       0       4
  from input port                                   121     0.464       0       0       0       1
  register to u_component_siso/u_parity_siso        633     0.656       0       0       0       0
  macro read to u_input_buffer                       64     0.741       0       0       0       0
  register to u_access_crossbar                    1079     1.248       0       0       0       0
  register to u_register_ring                       678     1.331       0       0       0       0
  register to u_sequencer                            51     1.641       0       0       0       0
  to macro input                                    792     3.322       0       0       0       0
  register to u_component_siso                      760     3.329       0       0       0       0
  register to u_input_buffer                        188     3.384       0       0       0       0

4. Worst paths
==============

* ``u_component_siso/out_extrinsic[24]`` to ``u_extrinsic_update/frame_failed``,
  -0.368 ns: the SISO's registered extrinsic through the 9-bit sum of
  a-priori and extrinsic (the decision), the syndrome update, its OR and the
  uncorrected-frame term; 16 logic stages, 1.5 ns of it on an unrepaired
  net of 0.23 pF.
* ``u_component_siso/out_extrinsic[24]`` to ``u_extrinsic_update/hd_out_data[25]``,
  -0.246 ns: the same decision into the output beat.
* ``u_cube_store/bank_data[143]`` to ``scan_out[1]``, -0.092 ns: the capture
  register at the end of a chain, timed against the scan port's 6 ns
  capture budget before the port buffer is placed.
* Macro read to the capture registers, +0.232 ns, and the Hamming trellis
  (``pair_metric`` to ``through``), +0.272 ns.
* The crossbar's select paths, release 1.0's worst at sign-off (+0.105 ns at
  8.47 ns), read +1.248 ns here: on placement estimates their fan-out trees
  are not yet built.

5. Routed trial
===============

The trial was routed without change and judged by sign-off's extraction
and slack check: setup +0.035 ns and hold -0.070 ns before the ECO stage.
The ECO stage's repair on sign-off's parasitics then strung 30 slew buffers
into the core reset's tree (the flow's own estimate of the recovery path
fell to -0.594 ns), so the trial was not carried further. The routed
trial's paths were not listed before the next run replaced its folder;
the next run's are in run 13.

The clock tree's report at the tree stage gave a macro clock advance of
0.948 ns (asked 0.65) and register arrivals from 1.884 to 3.035 ns.

6. Conclusions
==============

* Utilization does not bind: the grade may start at release 1.0's 48%.
* The decision and scaling logic of the extrinsic update's stage are the
  worst ends at placement; the crossbar's selects were the worst at release
  1.0's sign-off. Both are changed in run 13.
* The placement estimates hide the long nets' delay that sign-off reads:
  the crossbar's ends read +1.25 ns placed and were the worst routed. Run
  13 measures that gap.
