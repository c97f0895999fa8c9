.. ===========================================================================
.. 22_lowpower_trials.rst
.. Low-power revision: trials of each change
.. ===========================================================================

===================================================
Run 22: Low-Power Revision, Trials of Each Change
===================================================

1. What was run
===============

Each trial was laid out from its own synthesis through the ECO stage in a
copy of the project with its own ``build/`` folder, and judged by ``signoff
run --only power,slack`` on that layout. Its power was split by
``scripts/power_split.py``, and corrected by ``scripts/macro_energy.py``,
which puts the macros' clock pin energy counted edge by edge in the RTL
workload run in place of sign-off's estimate (run 21, section 4). Every
trial makes the same macro accesses, 65.05 mW counted, so the corrected
figure moves only with the cells.

The RTL of the trials grew in three steps:

* A (commit bc46f40): the first pass writes each word once on port B,
  idle ports hold their strobes low, and the update's frame registers and
  the decision beat register stand under gates.
* B (beba793): A with the ring counters, the held snapshot and the input
  buffer's capture register under gates.
* C (98ed5bf): B with the speed grade's 80-bit SISO output register and the
  first-pass channel LLRs registered beside it, so the channel registers
  downstream toggle only in the first pass.

2. Results
==========

The trials are given in the table below. Power is sign-off's figure and
the corrected one, in mW at the typical corner on the workload, and slack
is sign-off's worst at any corner, in ns.

=====  ===  =======  =====  ==============  =========  =======  =======  ============================
Trial  RTL  Advance  Slew   Power (corr.)   Clock buf  Buffers  Hold     Slack, setup and hold
=====  ===  =======  =====  ==============  =========  =======  =======  ============================
trial  A    0.65     0.10   98.33 (108.47)  7.37       7.63     0.72     recovery -0.084, +0.033
e1     B    0.35     0.10   97.76 (107.90)  7.30       7.21     0.47     +0.029, +0.040
e2     B    0.35     0.15   96.54 (106.68)  6.32       7.27     0.30     +0.018, +0.075
e3     B    0.50     0.15   96.90 (107.04)  6.20       7.80     0.24     recovery -3.35, hold -0.045
a2     C    0.35     0.15   92.81 (102.95)  6.27       5.55     0.31     recovery -3.73, +0.027
a2b    C    0.42     0.15   93.50 (103.64)  6.96       5.52     0.19     +0.107, +0.041
m1     C    0.42     0.15   93.34 (103.48)  5.98       6.06     0.59     setup -0.206, +0.023
a3     C    0.42     0.15   93.07 (103.22)  5.89       6.06     0.49     +0.053, +0.039
a5     C    0.42     0.15   92.74 (102.89)  5.89       5.70     0.49     +0.285, +0.040; port skew
                                                                          0.633 over 0.5
a6     C    0.35     0.15   92.79 (102.93)  5.93       5.85     0.30     recovery -0.330, +0.042
a8     C    0.35     0.15   93.11 (103.26)  6.10       5.78     0.45     recovery -0.347, setup
                                                                          -0.021, +0.009
a9     C    0.35     0.15   92.77 (102.91)  6.12       5.75     0.14     +0.420, +0.053
=====  ===  =======  =====  ==============  =========  =======  =======  ============================

Release 1.1 reads 108.00 mW (109.99 corrected) with 7.19 mW of clock
buffers, 6.16 mW of other buffers and 0.15 mW of hold cells.

3. Findings
===========

* Sign-off's power drops by about 9 mW more than the cells and accesses
  explain once the strobes follow MEN, because its estimate multiplies the
  strobes' probabilities (run 21). Every choice below was made on the
  corrected figure.
* The RTL changes A and B gain 3.4 mW in the macros and 1.7 mW in the
  gated registers, but the channel carry costs 0.5 mW, because its gated
  registers' inputs still toggle in every pass, and the new layout's repair
  buffers and hold cells took back most of the rest. C takes the output
  register from 224 to 80 bits and keeps the channel chain quiet outside the
  first pass: 3.7 mW less than B on the corrected figure.
* The clock slew aim of 0.15 ns, against 0.10, takes about 1 mW off the clock
  buffers (e1 to e2) with register clock pins still under 0.2 ns at the slow
  corner.
* The macro clock advance asked 0.35, 0.42, 0.50 and 0.65 ns. 0.65 put over
  1,100 delay cells on the read capture, 0.50 missed setup on the first
  pass's channel write path (update_row to b_channel_q, -0.114 ns), and 0.42
  gave the fewest hold cells of a2 and a2b (432 in a2b). But sign-off's
  clock checks (``--only clocks``) put the port registers' skew over its
  0.5 ns in two of the three layouts at 0.42 (a5 0.633 ns, m1 0.812 ns) and
  in none of the three at 0.35 (e1, e2, a2), so the advance stays at 0.35.
  e1, e2 and a2 missed the clock-pin slew of 150 ps at the typical corner
  instead (up to 166 ps on the Hamming SISO's gated leaves), which the ECO
  now mends by resizing those clock drivers, as the speed grade's does.
* Placement's slew repair strung the core reset through up to 50 buffers
  across the die, and recovery missed by 3.35 and 3.73 ns in e3 and a2. The
  reset was rebuilt after placement as a clustered tree of 36 buffers
  (stage 3_3_reset), but in a6 and a8 the later repairs strung its long
  nets through 20 to 25 buffers again, and recovery missed by 0.33 ns. The
  tree now limits each level's clusters to 150, 400 and 1,000 um of
  half-perimeter, drives them with eight-drive buffers and is left as built
  below its top net (82 buffers in three levels): recovery +1.84 ns in a9.
  The power recovery leaves the reset buffers as built too.
* Lower routed repair margins (m1: 0.40 ns setup, 0.06 ns hold) added hold
  cells and missed setup, and were dropped.
* The power recovery stage removed 757 buffers in its first version and
  gained 0.65 mW, but sign-off read -1.17 ns, because a net that kept its
  name after a buffer was removed kept its old, shorter parasitics. With
  every changed net estimated anew and fitted wire values, the stage removed
  291 buffers and downsized 436 cells, and gained 0.33 mW with setup at
  +0.285 ns (a5). It also stopped once on a register that the limit repair
  had shifted, which would have routed a clock net again; protected cells now
  go back to their places.

4. Attempts at the goal
=======================

Three attempts were made on the corrected figure: the RTL changes A and B
with the clock tree and advance settings (best 106.68 mW, e2), then the
80-bit output register with the reset tree (103.22 mW, a3), then the power
recovery stage (102.89 mW, a5). The third met the goal of 103.0 mW, but a5
failed sign-off's port skew, so the advance went back to 0.35 ns and the
reset tree was made robust (a6 to a9). a9 meets every checked limit at
102.91 mW corrected, 0.09 mW inside the goal, and its RTL and settings are
those of the release (run 24, layout of commit ebf7852).

Not tried: gates on the crossbar's half-row registers (about 0.8 mW), which
capture the rotator that tag_row_q selects on the path that closes with
+0.106 ns, and which the plan keeps ungated.
