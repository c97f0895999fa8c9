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
91       base      component SISO              PDR, four set-ups        open     no answer
=======  ========  ==========================  =======================  =======  ===================

The whole ``mutant-proofs`` target (four checks of 15 and the grade's check
of 93) took 2 min 6 s, and ``mutant-proofs-bad`` 7 s. The metal
revision's and the grade's register ring are the same files, as are the
sequencer, input buffer and package of every level, and the final and
metal revisions' component SISO.

The PDR time of mutant 93 varies with the load, because ABC's PDR stops
and retries hard queries on a time limit. The base revision's run, on the
same files as the grade's, was stopped after 15 min while three other
checks ran beside it. It is not part of ``mutant-proofs``.

3. Bad inputs
=============

Each proved check was seen to fail on a bad input, as given in the table
below.

=======  =================================================  ===============  =====================
Mutant   Bad input                                          Result           Step
=======  =================================================  ===============  =====================
15       one ``clk`` edge per ``ring_clk`` period, lemmas   fails, 2 s       24, ``ring_out_data``
         left out, bounded check of 100 steps
93       sequencer starts whenever idle, without            fails, 1 s       first steps
         ``pair_start``
91       Hamming path clocked only while a row enters       PDR failure,     trace not written
                                                            251 s
=======  =================================================  ===============  =====================

For mutant 15 the reset length turned out not to be needed. The check
holds for ring resets of any length, because a ring reset clears the CLEAR
request at once and the core's acknowledge falls within three ``clk``
edges, before the first ``ring_clk`` edge of the reset. What it needs is
the clock ratio: with two ``clk`` edges per ``ring_clk`` period the bounded
check failed at step 50 after 25 min, and with one at step 24 in 2 s. A
one-cycle ring reset therefore does not fail the check and is not used as
its bad input.

4. Not proved
=============

Mutant 91 stays a survivor. The component SISO with the clock gates
modelled by their latch function gave no answer by PDR in 10 min, nor with
the gated flops written as enable flops (PDR 5 min, k-induction with its
base case at step 5 after 14 min), nor the Hamming SISO alone with its data
compared only while valid (PDR 15 min). The bad input's failure has no
written trace, so the 91 check has no bad input seen to fail either.
