.. ===========================================================================
.. 24_lowpower_signoff.rst
.. Low-power revision: whole sign-off and release bars
.. ===========================================================================

================================================
Run 24: Low-Power Revision, Sign-Off and Release
================================================

1. What was run
===============

The layout of trial a9 (run 22), built by ``make REVISION=lowpower eco``
from commit ebf7852, was judged by ``signoff run
signoff/sundress_tpd_lowpower.toml --record``, which wrote the revision's
figures into ``runs/signoff.csv`` (commit 9e1adda), then by the project's
own scripts (``make REVISION=lowpower signoff-scripts``) and by ``signoff
run ... --release``.

2. Results
==========

The whole run gave SIGNOFF PASS in 8 minutes 14 seconds, 30 checks passed and
rebuilt, levels, faults and record not applicable (record because it was
written in that run). The lines below are from its log.

::

  PASS  slack        42 of 42 items passed, 95 s
  PASS  clocks       16 of 16 items passed, 148 s
  PASS  power        4 of 4 items passed, 242 s
  PASS  ir           2 of 2 items passed, 374 s
  PASS  lvs          10 of 10 items passed, 476 s
  PASS  drc          3 of 3 items passed, 486 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS sundress_tpd_lowpower: 30 passed; not applicable: rebuilt, levels, faults, record

The figures are given in the table below.

==================================  ============================================
Figure                              Value
==================================  ============================================
Setup slack, func, slow             +0.420 ns
Hold slack, func, fast              +0.053 ns
Recovery slack, func, slow          +1.836 ns
Clock slew, worst                   118 ps
Power, sign-off                     92.77 mW (macros 55.75 mW)
Power, macro strobes counted        102.91 mW (goal 103.0 mW)
Static IR drop, VDD and VSS         1.89 mV (0.157%), 1.85 mV (0.155%)
Cell area                           735,347 um2
Wire length                         3,176,405 um
Timed endpoints                     24,872
==================================  ============================================

The own scripts printed the following lines.

::

  The corrected figure meets the goal of 103.0 mW.
  signoff-scripts: passed: check-floorplan clock-report scan-shift reset-xcheck loop-latency utilization power-corrected power-corrected-bad
  signoff-scripts: lowpower: every own check passed but the open items of signoff/pending

``groute-overflow`` read 842 tracks, the tightest area at 108%, and is
printed as open. The power split of the run by class, unit and gate is
``make REVISION=lowpower power-split`` and stands in the specification
(sections 13.4 and 13.6).

``signoff run ... --release`` then gave SIGNOFF PASS with 31 checks passed,
the record check among them, in 23 minutes 40 seconds on a machine shared
with five sign-offs and CI (run 25).

3. What was not checked
=======================

The kit's extra DRC and density rules were not run. The power rests on the
macros' typical model and on a workload run without cell delays, and the
corrected figure on the RTL run's macro accesses, which the gate-level run
repeats cycle for cycle.
