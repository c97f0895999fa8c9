.. ===========================================================================
.. 14_fast_signoff.rst
.. Speed grade signed off at 8.00 ns (release 1.2)
.. ===========================================================================

=========================================
Run 14: Speed Grade Signed Off at 8.00 ns
=========================================

1. What was run
===============

The layout of run 13d (flow, RTL and settings of commit e99238f, routed DEF
sha256 04e67d4a9f73c28a...) was judged by ``make REVISION=fast signoff``:
the whole sign-off of ``signoff/sundress_tpd_fast.toml`` (8 minutes) and the
project's own scripts. Its figures were written to ``runs/signoff.csv`` by
``--record`` and committed (15f50a8), and ``--release`` then gave SIGNOFF
PASS on that commit (7 minutes 14 seconds, 31 checks passed; levels,
rebuilt and faults not applicable). The routed layout is shown below.

.. image:: ../doc/layout_routed_fast.png
   :width: 600

2. Figures
==========

The grade's figures are given beside release 1.1's (run 10) in the table
below. Power is on the workload run at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (8.47 ns)
     - Release 1.2 (8.00 ns)
   * - Setup slack, func, slow corner (ns)
     - +0.106
     - +0.124
   * - Hold slack, fast corner (ns)
     - +0.035
     - +0.079
   * - Cells after synthesis
     - 38,344
     - 37,174
   * - Standard-cell area (um2)
     - 738,363
     - 755,008
   * - Starting utilization
     - 48.1%
     - 47.9%
   * - Power (mW)
     - 108.0
     - 115.5
   * - Static IR drop, VDD / VSS
     - 0.16% (VSS 1.94 mV)
     - 0.138% (1.65 mV) / 0.130% (1.56 mV)
   * - Global-route overflow (tracks)
     - 999
     - 1,449
   * - DRC (main rules), LVS, antenna, router violations
     - clean, 0, 0
     - clean, 0, 0
   * - Coverage, lines / branches
     - 100% / 99.4%
     - 100% / 99.5%
   * - Mutants caught
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Pair period / latency (cycles)
     - 6,281 / 6,291
     - 6,281 / 6,291

The static drop is 4.6% of the 3% limit and well inside the block's 1%
share. Power rose by 7%, against 6% more clock frequency.

3. Worst paths
==============

The five worst paths of each mode, from ``make REVISION=fast worst-paths``
on this sign-off, are given below (slack in ns).

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Startpoint
     - Endpoint
     - Slack
   * - func setup
     - ``scan_in[3]``
     - ``u_component_siso/u_hamming_siso/minimum_same[14][6]``
     - 0.1243
   * - func setup
     - ``u_cube_store/bank_data[90]``
     - ``u_access_crossbar/frame1_half1_q[14]``
     - 0.2758
   * - func setup
     - ``u_cube_store/bank_data[90]``
     - ``u_access_crossbar/half0_q[110]``
     - 0.2971
   * - func setup
     - ``u_cube_store/bank_data[198]``
     - ``u_access_crossbar/siso_extrinsic_a[50]``
     - 0.3247
   * - func setup
     - ``u_cube_store/bank_data[72]``
     - ``u_access_crossbar/siso_extrinsic_a[52]``
     - 0.3653
   * - shift setup
     - ``u_register_ring/u_core_domain/snapshot_held[53]``
     - ``u_register_ring/u_ring_domain/failed_frames_copy[5]``
     - 6.9540
   * - shift setup
     - ``u_register_ring/u_core_domain/snapshot_held[57]``
     - ``u_register_ring/u_ring_domain/failed_frames_copy[9]``
     - 6.9563
   * - shift setup
     - ``u_register_ring/u_core_domain/snapshot_held[38]``
     - ``u_register_ring/u_ring_domain/corrected_bits_copy[6]``
     - 6.9627
   * - shift setup
     - ``u_register_ring/u_core_domain/snapshot_held[54]``
     - ``u_register_ring/u_ring_domain/failed_frames_copy[6]``
     - 6.9710
   * - shift setup
     - ``u_register_ring/u_core_domain/snapshot_held[39]``
     - ``u_register_ring/u_ring_domain/corrected_bits_copy[7]``
     - 6.9742
   * - func hold
     - ``u_cube_store/a_data_q[5]``
     - ``u_cube_store/u_bank_0/u_sram``
     - 0.0937
   * - func hold
     - ``u_cube_store/a_data_q[8]``
     - ``u_cube_store/u_bank_1/u_sram``
     - 0.0967
   * - func hold
     - ``u_input_buffer/write_address_q[4]``
     - ``u_input_buffer/u_llr_ram_0/u_sram``
     - 0.0968
   * - func hold
     - ``u_input_buffer/write_address_q[0]``
     - ``u_input_buffer/u_llr_ram_0/u_sram``
     - 0.0970
   * - func hold
     - ``u_input_buffer/write_data_q[16]``
     - ``u_input_buffer/u_llr_ram_0/u_sram``
     - 0.0980
   * - shift hold
     - ``ring_rst_n``
     - ``u_ring_reset_sync/meta``
     - 0.0790
   * - shift hold
     - ``ring_in_data[16]``
     - ``u_register_ring/u_ring_domain/ring_out_data[16]``
     - 0.1028
   * - shift hold
     - ``ring_in_data[31]``
     - ``u_register_ring/u_ring_domain/ring_out_data[31]``
     - 0.1030
   * - shift hold
     - ``ring_in_valid``
     - ``u_register_ring/u_ring_domain/ring_out_valid``
     - 0.1058
   * - shift hold
     - ``ring_in_data[24]``
     - ``u_register_ring/u_ring_domain/ring_out_data[24]``
     - 0.1069

The crossbar's select paths, release 1.0's worst, no longer appear. The
worst func path is a scan input in capture against its 6 ns budget, and the
next four are the macro capture registers into the crossbar's row
registers.

4. Macros and clock trees
=========================

``make REVISION=fast fast-macro-report`` timed the macro paths on this
sign-off's parasitics, one corner a session. The results are given below.

::

  # Macro paths of the speed grade, slow corner, sign-off's parasitics
  macro clock advance (ns)                     0.943
  read to capture register, setup                 0.600  u_cube_store/bank_data[160]$_DFF_P_/D
  read to capture register, hold                  4.957  u_cube_store/bank_data[225]$_DFF_P_/D
  into macro inputs, setup                        3.409  u_input_buffer/u_llr_ram_1/u_sram/A_MEN
  into macro inputs, hold                         0.260  u_input_buffer/u_llr_ram_0/u_sram/B_DIN[15]
  # Macro paths of the speed grade, fast corner, sign-off's parasitics
  macro clock advance (ns)                     0.416
  read to capture register, setup                 5.187  u_cube_store/bank_data[144]$_DFF_P_/D
  read to capture register, hold                  1.705  u_cube_store/bank_data[225]$_DFF_P_/D
  into macro inputs, setup                        6.114  u_input_buffer/u_llr_ram_1/u_sram/A_MEN
  into macro inputs, hold                         0.094  u_cube_store/u_bank_0/u_sram/A_DIN[17]

The advance is 0.943 ns at the slow corner, against the plan's 0.9 and
release 1.0's 0.654. The read path gained 0.305 ns over release 1.0's
+0.295 ns at 8.47 ns although the period is 0.47 ns shorter, and the
capture registers keep 1.705 ns of hold at the fast corner with the macro's
fastest clock-to-output. The macro inputs' hold, +0.094 ns at the fast corner,
is the tightest hold of the func mode.

The clock report (``make REVISION=fast clock-report``, the flow's
extraction) gives clk's insertion as 2.191 ns mean (1.957 to 2.649, sigma
0.170) at the slow corner and 0.995 ns at the fast one, with port skew
0.159 and 0.112 ns (limit 0.5 with macros), and ring_clk's insertion as
0.589 ns with 0.006 ns of port skew. Sign-off's clock check passed 16 of 16
items, among them clock-pin slew at the typical corner.

5. Congestion
=============

The global routes after the repair on them leave 1,449 tracks over the
adjusted capacity on 950 edges, all with free tracks, the tightest area at
101% of what detailed routing can fill (``make REVISION=fast
groute-overflow``, open in signoff/pending). The repair's 1,581 new cells
raised the SISO region's density from 73.5% to 75.8%. Detailed routing ended
with 0 violations. The map of the global routes is shown below.

.. image:: 14_congestion.png
   :width: 500

6. Own scripts and proofs
=========================

``make REVISION=fast signoff-scripts`` passed check-floorplan (starting
utilization 47.9% under 48.5%, macros, pins and chains), clock-report at
both corners, scan-shift (9 chains of 122 to 700 flops, 5,716 scan flops,
every one shifted through), reset-xcheck (outputs known after a 510 ns
reset on the RTL and on the netlist), loop-latency (15 cycles on x, 11 on y
and z) and utilization (47.88%, range 47.5 to 48.5%), and printed
groute-overflow as open.

Sign-off's equivalence proved all 5,716 registers, 67 outputs and 3,120
macro inputs of the routed netlist equal to the synthesized one, and its
rtl check proved the synthesized netlist against the grade's RTL (5,875 of
5,968 register next states proved, the rest in 64 random runs of 20,000
cycles with no difference).

The grade's RTL was not proved equal to release 1.1's. ``make REVISION=fast
fast-equiv`` (the whole grade), ``fast-equiv-crossbar`` (the crossbar's
copies alone) and ``fast-equiv-siso_output`` (the SISO's output register
alone), the last two in the checker's settled mode, each ended INCONCLUSIVE
with exit 2: the checker found no partner for the copied registers, whose
rotation copies hold a function of stage 1's row, nor for the SISO's new
output register, which replaces 224 bits of release 1.1's registers with 80.
Both changes are covered by the locked testbench, whose 12 runs pass on the
grade's RTL and on the synthesized and routed netlists (sign-off's bench and
gatesim checks) with release 1.1's pair period and latency.

Where the equivalence checker gave no answer, an unbounded property check
stands in. ``make fast-crossbar-proof`` puts release 1.1's crossbar and the
grade's side by side with the same inputs, the resets included, from every
register at 0, and PDR proves every output equal in every cycle (5 s). With
the rotation copies loading stage 0's row (``make
fast-crossbar-proof-bad``) it fails at step 3. The crossbar change is thus
proved from that start state; the copies take their originals' values
after three clocks from any state. The same check of the SISO change
(component SISO and extrinsic update of both releases side by side, the
clock gates modelled as latch gates on a free clock) passed a bounded check
of 8 steps, but PDR returned a failure whose trace could not be written
out. That was not resolved, so the SISO change stays unproved and no check
of it is committed.

7. Reset sweep at 8.00 ns
=========================

The testbench's core-reset sweeps assert the core reset at 47 offsets, 9.05
ns apart from 0.13 ns, over a transfer of about 420 ns. At 8.00 ns the
transfer spans 53 core cycles, so 6 of them get no reset edge: in the
refresh sweep, whose offsets count from a falling clk edge, the cycles 4,
13, 21, 30, 39 and 47 after the one holding that edge. In the CLEAR sweep,
whose offsets count from a falling ring_clk edge, 6 or 7 cycles go
unreached, by the ring phase of the run. At 8.47 ns, 3 of 50 cycles went
unreached (3 or 4 in the CLEAR sweep). The testbench is locked for the
grade, so this stays as a listed weakness of the sweep.

8. Not run or open
==================

* Global-route overflow of 1,449 tracks, listed in signoff/pending.
* The SISO change is not proved equal to release 1.1's RTL (section 6); the
  crossbar change is proved by the property check from an all-zero start.
* The kit's extra DRC rules and the density rules were not run; the release
  run leaves them out above 10,000 cells.
* The placed stage, before its repair, read -0.402 ns rather than within
  0.1 ns of closing (run 13).
