.. ===========================================================================
.. 19_mutant_proofs.rst
.. Property checks of three surviving mutants
.. ===========================================================================

==============================================
Run 19: Property Checks of Surviving Mutants
==============================================

1. What was run
===============

The sign-off mutant runs leave three survivors that no testbench run
catches: 15 (``u_clear_ack_sync.meta`` never reset) and 91 (Hamming path
clock enable stuck at 1) at every level, and 93 (``idle || pair_end`` stuck
at 1 in the sequencer's start) on the speed grade only. Each was put in a
miter of its unit and a mutated copy, as described in the property check
README of ``tests/proof``, at commit c1dfeac with the working tree's
``tests/proof`` and ``scripts/mutant_proof.sh``:

::

  make metal-rtl fast-rtl
  make -f Makefile -f tests/proof/mutants.mk mutant-proofs
  make -f Makefile -f tests/proof/mutants.mk mutant-proofs-bad

The machine was shared, and the runs used one core each.

2. Results
==========

The results per mutant and level are given in the table below. Times are
wall time of ``sby`` alone.

=======  ========  ==========================  =======================  =======  ===================
Mutant   Level     Unit                        Engine                   Result   Time
=======  ========  ==========================  =======================  =======  ===================
15       base      register ring               k-induction, depth 24    proved   2 s
15       final     register ring               k-induction, depth 24    proved   2 s
15       metal     register ring               k-induction, depth 24    proved   2 s
15       grade     register ring               k-induction, depth 24    proved   2 s
93       grade     sequencer and input buffer  PDR                      proved   113 s to 153 s
93       final     sequencer and input buffer  PDR                      proved   328 s, four runs
93       metal     sequencer and input buffer  PDR                      proved   322 s, four runs
93       base      sequencer and input buffer  PDR                      stopped  no answer in 15 min
91       base      component SISO              induction, depth 1       proved   40 s
91       final     component SISO              induction, depth 1       proved   44 s
91       metal     component SISO              induction, depth 1       proved   39 s
91       grade     component SISO              induction, depth 1       proved   61 s
=======  ========  ==========================  =======================  =======  ===================

The whole ``mutant-proofs`` target (four checks of 15 and the grade's check
of 93) took 2 min 6 s, and ``mutant-proofs-bad`` 7 s. The metal
revision's and the grade's register ring are the same files, as are the
sequencer, input buffer and package of every level, and the final and
metal revisions' component SISO.

The PDR time of mutant 93 varies from run to run on the same model, and
not only with the load. After these runs, five runs of one PDR engine on
the identical AIGER model (same checksum) of the grade's check, on the same
machine, took 60 s (19 s of it in PDR), 112 s, more than 5 min (twice,
stopped) and more than 30 min (the CI run of commit 5c03618, stopped at PDR
frame 241). The check therefore runs four PDR engines side by side
and takes the first answer, which proved it in 2 min 12 s and 2 min 14 s in
two runs. In a CI run of commit c4bd23d, beside the other checks, the
four engines had not answered after 8 minutes, so the grade's check of 93
was taken out of ``mutant-proofs`` and CI and runs as ``make
mutant-proofs-slow``. The base revision's run, on the same files as the grade's, was
stopped after 15 min while three other checks ran beside it, with one
engine. It is not part of ``mutant-proofs``.

3. Bad inputs
=============

Each proved check was seen to fail on a bad input, as given in the table
below.

=======  =================================================  ===============  =====================
Mutant   Bad input                                          Result           Step
=======  =================================================  ===============  =====================
15       one ``clk`` edge per ``ring_clk`` period, lemmas   fails, 2 s       22, ``ring_out_data``
         left out, bounded check of 100 steps
93       sequencer starts whenever idle, without            fails, 1 s       first steps
         ``pair_start``
91       Hamming path enabled only by ``in_valid``          fails, 7 s       4, stage 2 lemmas
91       mutant 91 with the stage lemmas taken without      fails, 6 s       2, ``tag[1]``
         their valid bits
=======  =================================================  ===============  =====================

For mutant 15 the reset length turned out not to be needed. The check
holds for ring resets of any length, because a ring reset clears the CLEAR
request at once and the core's acknowledge falls within three ``clk``
edges, before the first ``ring_clk`` edge of the reset. What it needs is
the clock ratio: with two ``clk`` edges per ``ring_clk`` period the bounded
check failed at step 50 after 25 min, and with one at step 22 in 2 s. A
one-cycle ring reset therefore does not fail the check and is not used as
its bad input.

4. Mutant 91
============

The first attempts gave no answer: the component SISO with the clock
gates modelled by their latch function (PDR, 10 min), with the gated flops
written as enable flops (PDR 5 min, k-induction with its base case at
step 5 after 14 min), and the Hamming SISO alone with its data compared
only while valid (PDR 15 min). The outputs alone are not inductive, and
every engine had to carry the equality of each stage through the metric
adders.

The check now runs as a one-step induction with lemmas, as described in
section 4 of the property check README. The clock gates become register
enables, every register outside the Hamming path is asserted equal in the
two copies, and each Hamming stage is asserted equal while its valid bit
is set. With these lemmas alone the induction step still had to show that
two copies of the adders and minimum trees agree on equal inputs, which
grew with the stages taken, as given in the table below (base revision,
with the output comparison only in the last row).

==========================  ==============================
Lemmas                      Induction, wall time
==========================  ==============================
stages 1 and 2              8 s
stages 1 to 3               41 s
stages 1 to 4               7 min 24 s
stages 1 to 5               8 min 6 s
all, with the outputs       no answer after 15 min
==========================  ==============================

Splitting the mutant's stage inputs on the design's valid bits (the
script ``siso_stages.py``) lets ``opt_merge`` join each stage's logic with
the design's, and the whole check then takes 40 s to 61 s per level. These
checks were run at commit 5c03618 with the working tree's ``tests/proof``
and ``scripts/mutant_proof.sh``, by the commands of section 1 given
together with ``make -j4``. Their times in section 2 come from that run,
in which the whole ``mutant-proofs`` target, now nine checks, and
``mutant-proofs-bad`` took 2 min 5 s.

Both bad inputs fail on the lemmas for the intended reason. With the path
enabled only by ``in_valid`` the mutant's stage 2 does not load behind a
row, so ``magnitude[2]``, ``hard[2]``, ``branch`` and ``hard_syndrome_2``
differ at step 4. Without the valid bits the lemma on ``tag[1]`` fails at
step 2, after the mutant's idle load. Neither trace was examined beyond the
failing assertions.

The proof starts from the all-zero state, as the other checks do. It does
not cover the timing of the clock gates, or scan, which is inserted in
synthesis.
