.. ===========================================================================
.. 18_reset_sweeps.rst
.. Reset sweeps over every cycle, and the least-lag check
.. ===========================================================================

==========================================================
Run 18: Reset Sweeps over Every Cycle and the Least Lag
==========================================================

1. Cause
========

The reset sweeps of the testbench stepped a core reset 9.05 ns at a time over
about 420 ns of a transfer between the clocks. A step longer than a core
period left cycles without a reset edge, 3 of 50 at 8.47 ns and 6 of 53 at
8.00 ns (run 14, section 7), and the ring reset was swept only with a core
reset after it, never together with one. The function sign-off also left
two mutants of the counter copies alive on every level: the ring side's
DROP_COUNT copy loaded on the inverted condition (mutant 108, 109 on the
speed grade) and the core's held data captured on the inverted condition
(mutant 110). Both only make a copy fresher, and no check bounded the lag
of a copy from below.

2. Fix
======

Each sweep now follows a transfer for 1 us from its start, the lag bound of
the copies. The refresh sweep starts at the ``clk`` edge that accepts a
dropping beat, and the CLEAR sweep at the ``ring_clk`` edge that samples the
write. For a core reset, a ring reset and both at once, each 510 ns long,
the testbench computes from the run's clock periods a start edge and a fall
of the reset input at which the reset takes effect in a chosen cycle, and it
aims at every ``clk`` cycle and every ``ring_clk`` cycle of the transfer.
Each step starts from 1 to 4 random drops and a random wait of up to 500 ns.
A cycle is counted as reached only from the edges at which the testbench saw
a reset take effect, the missed cycles are aimed at once more, and the run
fails if one stays unreached.

A ring reset alone acts at a ``ring_clk`` edge, which lies a whole number of
ring periods after the start of a CLEAR. In the CLEAR sweep it can therefore
reach only the ``clk`` cycles that hold such an edge at a phase that the two
clocks take, two cycles for each ring period and one for the last. The
testbench finds these cycles from the clock grids and fails if a ring reset
takes effect in another.

The least-lag check follows from the crossings of section 6.2 of the
specification. The count changes at or after the accepting edge, and the
core captures it one ``clk`` edge later at the soonest. The request passes
the two flops of ``sync_2ff``, and the ring loads the held value at the next
edge, so a DROP_COUNT request sampled at one of the first three ``ring_clk``
edges at or after the accepting edge must read the old count. The capture
follows the accepting edge by at least one ``clk`` period, so coincident
edges cannot shorten the lag. DROP_COUNT is read in every slot from two ring
cycles before the accepting edge to four after it, which gave 901 checked
reads at 8.47 ns and 936 at 8.00 ns.

3. Results
==========

The reach of the sweeps is given in the table below, from the SWEEP lines of
the sign-off runs. The base, final and metal revisions print the same lines
at 8.47 ns, and the speed grade's are at 8.00 ns.

========  ==========  ======  ================  =====================  ======================
Sweep     Reset       Period  clk cycles        ring_clk cycles        Before, clk cycles
========  ==========  ======  ================  =====================  ======================
refresh   core        8.47    119 of 119        20 of 20               47 of 50
refresh   ring        8.47    119 of 119        20 of 20               not counted
refresh   both        8.47    119 of 119        20 of 20               not swept
clear     core        8.47    119 of 119        20 of 20               46 or 47 of 50
clear     ring        8.47    39 of 119         20 of 20               not counted
clear     both        8.47    119 of 119        20 of 20               not swept
refresh   core        8.00    125 of 125        20 of 20               47 of 53
refresh   ring        8.00    125 of 125        20 of 20               not counted
refresh   both        8.00    125 of 125        20 of 20               not swept
clear     core        8.00    125 of 125        20 of 20               46 or 47 of 53
clear     ring        8.00    34 of 125         20 of 20               not counted
clear     both        8.00    125 of 125        20 of 20               not swept
========  ==========  ======  ================  =====================  ======================

The line of the ring reset in the CLEAR sweep reads, at 8.47 ns:

::

  SWEEP clear ring: 39 of 119 clk cycles, 20 of 20 ring_clk cycles; the other 80 clk cycles hold no ring_clk edge at any phase that the clocks take

At 8.00 ns the ring period is 6.25 ``clk`` periods, so ``ring_clk`` edges
take only four phases against ``clk``, 0.8, 2.8, 4.8 and 6.8 ns after a
``clk`` edge in the sweep runs. The cycles 25, 50, 75, 100 and 125 would
then hold a ring reset only at an edge that coincides with a ``clk`` edge,
which is why 34 cycles are reached there against 39 at 8.47 ns.

The least-lag check was seen to fail on copies of the RTL with each mutant
made by hand, built as the sign-off bench check builds the testbench, and
the sign-off mutant check gave the same lines. Every other run passed.

===========================  ======  ===================================================================
Mutant                       Period  Result of ``+test=reset_sweep +transfer=refresh``
===========================  ======  ===================================================================
108, final revision          8.47    ``request 60030147 sampled at ring_clk edge 3 from the dropping
                                     beat's clk edge read the new count 0003``
108, final revision          8.00    ``request 60037c65 sampled at ring_clk edge 3 ... 0003``
110, final revision          8.47    ``request 60038407 sampled at ring_clk edge 2 ... 0002``
110, final revision          8.00    ``request 600390c6 sampled at ring_clk edge 3 ... 0002``
108, base revision           8.47    ``request 60033d0c sampled at ring_clk edge 3 ... 0002``
110, base revision           8.47    ``request 60033f64 sampled at ring_clk edge 3 ... 0003``
109, speed grade             8.00    ``request 60037c65 sampled at ring_clk edge 3 ... 0003``
===========================  ======  ===================================================================

The function sign-off of each level ran on the working tree of commit c1dfeac,
after ``make metal-rtl fast-rtl``, with its own output folder, two at a time
on four cores, each with ``-j 2``, for example:

::

  signoff run signoff/sundress_tpd.toml -j 2 --only lock,design,bench,coverage,mutants --out fn2_base

Its figures are given in the table below, beside those of the previous
testbench on the same RTL. The times are those of the bench, coverage and
mutant checks and of the whole run.

===================  ===================  ===================  ===================  ===================
Figure               Base revision        Final revision       Metal revision       Speed grade
===================  ===================  ===================  ===================  ===================
Output folder        ``fn2_base``         ``fn2_drop``         ``fn2_metal``        ``fn2_fast``
Lines covered        514 of 514 (100%)    558 of 558 (100%)    558 of 558 (100%)    583 of 583 (100%)
Branches covered     167 of 168 (99.4%)   179 of 180 (99.4%)   179 of 180 (99.4%)   183 of 184 (99.5%)
Mutants, all         29 of 30             29 of 30             29 of 30             29 of 30
Mutants, control     19 of 20             19 of 20             19 of 20             18 of 20
Before, control      17 of 20             17 of 20             17 of 20             17 of 20
Survivors            15, 91               15, 91               15, 91               15, 91, 93
Before, survivors    15, 91, 108, 110     15, 91, 108, 110     15, 91, 108, 110     15, 91, 93, 109
Bench check          169 s                170 s                214 s                200 s
Simulation, 12 runs  2.9 s                3.1 s                3.8 s                4.3 s
Coverage check       171 s                174 s                217 s                203 s
Mutant check         425 s                453 s                495 s                548 s
Whole run            427 s                455 s                497 s                550 s
===================  ===================  ===================  ===================  ===================

Each run ends with ``SIGNOFF PARTIAL`` and passes lock, design, bench,
coverage and mutants. The mutant check of the base revision reports:

::

  PASS  mutants      2 of 2 items passed, 425 s
        note: survivor 15 (all): rtl/sync_2ff.sv:16: u_register_ring.u_clear_ack_sync.meta is never reset
        note: survivor 91 (control): rtl/hamming_siso.sv:49: u_component_siso.u_hamming_siso.in_valid stuck at 1 ...

The twelve runs took 1.6 to 2.1 s of simulation with the previous
testbench, and each sweep now takes about 1 s, well inside the 40 s that
the bench check allows. The bench checks took 62 to 67 s in the previous
runs. The simulation adds under 2.5 s, so most of the difference is the
build on a machine with a load average near 15.

4. Not checked and open
=======================

Mutant 93 survives on the speed grade because the mutant check's proof of its
equivalence did not end within the check's time. It was proved on the other
three levels in these runs, but two earlier runs of the metal revision on the
same day (``fn_metal`` and ``fn_metal_2``, whose testbench differed from this
one in a comment only) left it undecided, caught 18 of 20 control mutants and
did not draw mutant 110. The least lag is checked only for DROP_COUNT,
because the sweeps make no pair or frame count change while they read in
every slot. The second mutant draw (``--seed 2``) was not repeated. The
checks of the sweeps themselves (a missed cycle, a ring reset in a cycle held
unreachable, no start found for a cycle, no read in the least-lag window)
were seen to fail on copies of the testbench, as the testbench's
documentation lists.