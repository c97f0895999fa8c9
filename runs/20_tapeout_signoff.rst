.. ===========================================================================
.. 20_tapeout_signoff.rst
.. The four levels signed off again with the new testbench
.. ===========================================================================

===============================================================
Run 20: The Four Levels Signed Off Again with the New Testbench
===============================================================

1. What was run
===============

Commit 5c03618 holds the testbench of run 18, the SISO proof of run 17 and
the property checks of mutants 15 and 93 of run 19. It was cloned three
times into empty folders beside the project, with ``build/`` linked to an
empty folder and an empty home folder, and the four sign-offs ran from
the clones, three at a time on the 15-core machine:

* first clone: ``make signoff-metal``, which rebuilt release 1.0's layout,
  checked it against ``runs/10_release_1_0_layout.sha256`` and ran the
  metal ECO and its sign-off, then ``make signoff-drop``,
* second clone: ``make signoff-fast``,
* third clone: ``make signoff``.

The later commits add the property check of mutant 91, the four PDR
engines of mutant 93's check and its move out of CI, CI's proof step and
its background steps, and documents. None of them is an input of sign-off
or of the layouts. CI ran on clean clones of three of them (section 3).

2. Results
==========

Every run ended with exit status 0 and SIGNOFF PASS, with the lock check
passed against the limits and the record check within 2% of
``runs/signoff.csv``. Each level's own scripts passed and printed
``groute-overflow`` as the one open item of ``signoff/pending``. The lines
below are from the metal revision's run.

::

  layout_checksum: build/flow_drop/7_eco/6_final.def equals the recorded layout
  layout_checksum: build/flow_drop/7_eco/6_final.gds equals the recorded layout
  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sundress_tpd_metal: 31 passed; not applicable: rebuilt, levels, faults
  signoff-scripts: passed: clock-report scan-shift reset-xcheck loop-latency utilization ring-saturation ring-saturation-bad
  signoff-scripts: metal: every own check passed but the open items of signoff/pending

The routed DEFs equal the released ones: the speed grade's run 14's
(SHA-256 04e67d4a...), the metal revision's run 10's (f9fe09d6...) and the
base revision's the project's earlier build (6a4645b7...), and release
1.0's rebuilt DEF and GDS equal the recorded checksums. The layout figures
therefore equal those of runs 14, 10, 07 and 08. The figures that the new
testbench can change are given in the table below.

=======================  ==============  ==============  ==============  ==============
Figure                   Base            Final (1.0)     Metal (1.1)     Grade (1.2)
=======================  ==============  ==============  ==============  ==============
Setup, func slow (ns)    +0.141          +0.105          +0.106          +0.124
Hold, worst (ns)         +0.038          +0.035          +0.035          +0.079
Power (mW)               106.1           108.0           108.0           115.5
Lines covered            100%            100%            100%            100%
Branches covered         99.4%           99.4%           99.4%           99.5%
Mutants, all             29 of 30        29 of 30        29 of 30        29 of 30
Mutants, control         19 of 20        19 of 20        19 of 20        18 of 20
Survivors                15, 91          15, 91          15, 91          15, 91, 93
Bench check              50 s            37 s            90 s            94 s
Gate-level runs          432 s           294 s           571 s           638 s
=======================  ==============  ==============  ==============  ==============

Mutant 93 was proved equivalent by the mutant check on the base, final and
metal revisions and left undecided on the grade, as in run 18. Every survivor is shown
unobservable at the ports by a property check of run 19.

The wall times are given in the table below. They are two to three times
those of run 15, because the three clones, CI runs and property checks
shared the machine (load average 15 to 37).

================================  ===========  ==========================================
Run                               Commit       Wall time
================================  ===========  ==========================================
``make signoff-metal``            5c03618      41 min 8 s, release 1.0's layout rebuilt
                                               and checked first
``make signoff-drop``, after it   5c03618      16 min 49 s, layout already built
``make signoff-fast``             5c03618      39 min 4 s
``make signoff``                  5c03618      35 min 51 s
================================  ===========  ==========================================

3. CI
=====

CI gained one step, the property checks, and its runs are given in the
table below.

===========  ========================================================================
Commit       Result
===========  ========================================================================
4a2876e      32 of 32 steps passed in 21 min 29 s, with the final revision's sign-off
             beside it for its first 15 minutes; the proof step took 438 s
c4bd23d      the first 31 steps passed in 16 min 15 s on an idle machine, one after
             the other; stopped in the proof step, where the four PDR engines of
             mutant 93's check had not answered after 8 minutes
4fd1b04      32 of 32 steps passed in 13 min 36 s on an idle machine; the metal and
             grade function sign-offs took 281 s and 283 s and the proof step 432 s,
             all in the background
===========  ========================================================================

After the second run the function sign-offs of the metal revision and the
grade and the proof step run in the background beside the flows, and
mutant 93's check left CI for ``make mutant-proofs-slow`` (run 19).

4. Open
=======

The items of ``signoff/pending`` and the README stay as they were. The
sign-off figures of the released layouts are unchanged, so no release
number changes.
