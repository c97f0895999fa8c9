.. ===========================================================================
.. 39_clean_checkouts.rst
.. Eight levels from clean checkouts, and CI
.. ===========================================================================

===========================================
Run 39: Eight Levels From Clean Checkouts
===========================================

1. What was run
===============

Each level's sign-off target (``make signoff-compact``, ``make
signoff-counter`` and so on, ``make signoff`` for the base revision) ran in
a clone of its own with an empty ``HOME``, a build folder of its own and
only ``PATH`` and ``PDK_ROOT`` in the environment. Commit 01382f3 holds the
release's code and scripts; later commits change only documents, run
records, the recorded figures of ``runs/signoff.csv`` and the pending row's
text.

2. Result
=========

Every level gave SIGNOFF PASS and passed its own scripts but for the open
items of ``signoff/pending``. The runs are given in the table below. Their
times were taken with three to six flows on the machine at once.

==================  ==========  =========  ========================================
Level               Commit      Time       Checksums
==================  ==========  =========  ========================================
Compact (3.0)       01382f3     27 min     equal to run 38's
Counter (1.4)       01382f3     36 min     release 1.3's rebuild equal to run 26's
Square (2.0)        01382f3     27 min     equal to run 33's (run 34's file)
Metal (1.1)         01382f3     16 min     release 1.0's rebuild equal to run 10's
Low-power (1.3)     1de7c58     51 min
Final (1.0)         1de7c58     34 min
Base                1de7c58     27 min
Speed grade (1.2)   1de7c58     24 min
==================  ==========  =========  ========================================

The commits between 1de7c58 and 01382f3 change only the compact
derivative's settings and make rules, its report of the frame RAMs' input
cells and run 37's record, none of which the other four levels read. All
seven released levels had also passed from clean checkouts of f768ea1.

A first batch at 1de7c58 ran eight flows at once, and the kernel ended the
sign-off of the counter, square and metal levels for lack of memory (47 GB).
Those three were run again at 01382f3 with three flows at a time.

3. CI
=====

CI (``.ci/run``) ran alone on the machine on a clean checkout of 564cec2:

::

  --- compact_signoff_function passed in 402 s (background)
  --- compact_lockstep passed in 156 s (background)
  --- compact_power_count passed in 8 s (background)
  --- compact_flow passed in 408 s (background)
  --- compact_coverage passed in 2 s
  ci: 57 passed, 0 failed

It passed 57 of 57 steps in 18 min 13 s, against 17 min 5 s for 51 steps in
run 34. The counter revision's rebuild and ECO (18 min) stays the longest
step, and the compact derivative's steps run beside it.
