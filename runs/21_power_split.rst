.. ===========================================================================
.. 21_power_split.rst
.. Release 1.1's workload power by class, unit and gate
.. ===========================================================================

=====================================================
Run 21: Release 1.1's Workload Power by Class and Unit
=====================================================

1. What was run
===============

Release 1.1 was rebuilt from commit e84a418 by ``make signoff-metal``
(release 1.0's layout equal to its checksums, then the metal ECO), which
gave SIGNOFF PASS with 108.0 mW, the figure of run 10. Its instance power
table and workload activity were split by ``make REVISION=metal
power-split`` (``scripts/power_split.py``): each cell by class, each cell
outside the clock tree by the unit that its name starts with, and each
clock gate by the registers that its gated clock reaches and by the share of
``clk`` cycles in which that clock toggles. The idle share of every register
group in the same workload came from a dump of the RTL run (``make
register-activity-metal``, ``scripts/register_activity.py``), and the
macros' clock-pin energy was counted edge by edge in that dump (``make
REVISION=metal power-corrected``, ``scripts/macro_energy.py``).

2. Split by class and unit
==========================

The split by class is given in the table below, at the typical corner on
the workload of 32,753 cycles (277.4 us, five pairs).

===========================  ======  ======  =====
Class                        Cells   mW      %
===========================  ======  ======  =====
Macros                       10      67.57   62.6
Registers                    5,819   22.58   20.9
Clock gates                  5       0.04    0.0
Clock buffers                979     7.19    6.7
Other buffers and inverters  14,943  6.16    5.7
Hold delay cells             380     0.15    0.1
Other logic                  23,015  4.32    4.0
Total                                108.00  100.0
===========================  ======  ======  =====

The split by unit, in mW, leaves out the clock tree, fill and tie cells.

===============================  ======  =========  =======  ====  =====  =====
Unit                             Macros  Registers  Buffers  Hold  Logic  Total
===============================  ======  =========  =======  ====  =====  =====
u_cube_store                     65.82   4.00       0.15     0.00  0.28   70.25
u_hamming_siso                   0.00    6.41       0.55     0.00  1.77   8.74
Repair cells of no unit          0.00    0.00       4.98     0.15  0.00   5.14
u_access_crossbar                0.00    3.79       0.08     0.00  0.70   4.58
u_component_siso                 0.00    3.36       0.21     0.00  0.92   4.52
u_input_buffer                   1.75    0.70       0.00     0.00  0.00   2.45
u_extrinsic_update               0.00    1.82       0.14     0.00  0.46   2.43
u_parity_siso                    0.00    1.63       0.05     0.00  0.16   1.84
u_register_ring                  0.00    0.77       0.00     0.00  0.01   0.78
===============================  ======  =========  =======  ====  =====  =====

3. Clock gates and idle registers
=================================

The five gates cover 4,001 of the 5,819 registers. What each covers and
the share of cycles that its gated clock runs are given in the table below.

=====================================  =========  ======  ====  ==========================================
Gate                                   Registers  Open %  mW    Main groups
=====================================  =========  ======  ====  ==========================================
u_component_siso.u_apriori_gate        124        93.8    1.11  apriori, channel_sign, tag
u_hamming_siso.u_clock_gate            2,636      31.6    6.39  magnitude, subset, through, branch
u_component_siso.u_output_gate         252        93.8    2.24  out_extrinsic, out_apriori
u_parity_siso.u_clock_gate             315        62.7    1.62  apriori_1, apriori_2, quad_1
u_extrinsic_update.u_check_gate        674        7.8     0.63  y_parity_q, x_syndrome_q, failed_q
=====================================  =========  ======  ====  ==========================================

The other 1,818 registers take the free clock and draw 10.60 mW. The groups
of more than eight bits among them that are idle in over half the cycles
are given in the table below, with their power.

================================  ====  ======  =====  =========================================
Group                             Bits  Idle %  mW     Load condition in release 1.1
================================  ====  ======  =====  =========================================
u_access_crossbar.half0_q         192   53.0    1.087  read_valid and first half
u_access_crossbar.frame1_half1_q  96    53.0    0.541  read_valid and second half
u_extrinsic_update.frame0_q       64    57.4    0.356  frame 0 beat
u_extrinsic_update.frame1_q       64    57.4    0.353  write_row
u_extrinsic_update.frame0_half1_q 32    58.2    0.177  first write-back beat
u_extrinsic_update.hd_out_data    32    92.2    0.145  check_beat
u_cube_store.a_data_q             64    92.2    0.309  channel_valid (first pass)
u_cube_store.b_field_q            24    99.8    0.104  update_valid, open 86%
u_input_buffer.write_data_q       32    64.5    0.184  every edge
u_input_buffer.frame0_data        32    92.3    0.152  every edge (macro output)
u_input_buffer.frame1_data        32    92.3    0.153  every edge (macro output)
u_register_ring.snapshot_held     64    97.2    0.309  capture
Ring counters (four)              64    95.6    0.314  every edge, value held without an event
u_extrinsic_update.corrected_flips 16   94.3    0.085  every edge
================================  ====  ======  =====  =========================================

An idle free-clock register draws about 4.5 uW at 118 MHz (hd_out_data),
and a gated one whose D input still toggles about 2.5 uW, so a gate
recovers about 2 uW a register in its closed cycles, more than the
architecture's 0.021 pJ a cycle.

4. Macros
=========

Each bank makes 28,160 reads and 28,160 port B writes in the workload, and
2,560 first-pass writes on port A. Port A of a bank keeps REN high when it
is not writing and port B keeps WEN high, so an idle edge costs 0.32 or
0.54 pJ. Counted edge by edge, the macros' clock pins take 68.46 mW.

Sign-off's power tool takes the static probabilities of MEN, WEN and REN as
independent. Release 1.1's port A strobes follow its write flag, so the
tool counts its first-pass writes as P(WEN) x P(!REN) of the edges and
reads 66.47 mW for the same clock pins. With the count in its place, release
1.1 draws 109.99 mW, not 108.0. The low-power revision's strobes follow
MEN (section 11 of the specification), which the tool's estimate misjudges
by about 9 mW, so its figure is corrected the same way and the goal is
judged on the corrected figure as well (``power-corrected``).

5. Choices
==========

* The first pass's single write removes 2,560 port A writes a bank,
  3.3 mW of the macros, and a_data_q and a_write_q (0.35 mW).
* Idle ports with their strobes low save 0.30 mW, counted edge by edge.
* Gates on the update's frame registers, the decision beat register, the
  held snapshot and the ring counters, all of which load only on a known
  condition (proved as enables), and on the input buffer's capture
  register, which release 1.1 loads on every edge but whose input changes
  only after a read (unmatched, with an assertion).
* Not gated: the crossbar's half-row registers (0.8 mW if gated), which
  capture the rotator that tag_row_q selects on the path that closes with
  +0.106 ns, and write_data_q, whose input the testbench changes between
  beats, so a gate on it would change its value against release 1.1 and
  its assertion would fail. corrected_flips (0.08 mW) and bank_data (14%
  idle) gain too little.
* Hold delay cells draw only 0.15 mW, so the macro clock advance can gain
  at most that.
* The clock buffers (7.19 mW) and the repair buffers (4.98 mW) are the
  flow's levers.
