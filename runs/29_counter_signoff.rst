.. ===========================================================================
.. 29_counter_signoff.rst
.. Sign-off of the counter revision (release 1.4)
.. ===========================================================================

===========================================
Run 29: Sign-off of the Counter Revision
===========================================

1. What was run
===============

On the layout of run 27 (commit 022fd6d), the whole sign-off ran once with
``--record``, which wrote the revision's row of ``runs/signoff.csv``, and
once with ``--release``. ``make REVISION=counter signoff-scripts`` then ran
the project's own checks on the first run's reports, and ``make
REVISION=counter counter-masks`` compared the GDS with release 1.3's. Two
earlier closed layouts of the same ECO (attempts 1 and 2 of run 27's
section 5) had also given SIGNOFF PASS or missed setup; their records are
not kept.

2. Results
==========

Both runs gave SIGNOFF PASS. The main lines of the recorded run are:

::

  PASS  slack        42 of 42 items passed, 88 s
  PASS  equiv        6 of 6 items passed, 101 s
  PASS  clocks       16 of 16 items passed, 154 s
  PASS  frozen       5 of 5 items passed, 177 s
  PASS  power        4 of 4 items passed, 216 s
  PASS  routing      6 of 6 items passed, 331 s
  PASS  ir           2 of 2 items passed, 340 s
  PASS  lvs          10 of 10 items passed, 468 s
  PASS  drc          3 of 3 items passed, 476 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS sundress_tpd_counter: 30 passed; not applicable: rebuilt, levels, faults, record

The run with ``--release`` checked the figures against the recorded row and
passed with nothing open:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sundress_tpd_counter: 31 passed; not applicable: rebuilt, levels, faults

The equivalence of the ECO's netlist against the synthesized changed RTL
proved 5,922 of 5,922 registers' next states, clocks and resets, 67 of 67
outputs and 3,120 of 3,120 macro inputs. The frozen table, whose start is
release 1.3's routed DEF, found no change of placement, pins, pin order or
outline beyond the 105 removed gates that it lists, and no listed name
without a change. The figures are given in the table below.

====================================  =================================
Figure                                Run 29
====================================  =================================
Setup slack, worst                    +0.290 ns (func, slow)
Hold slack, worst                     +0.053 ns (func, fast)
Power, workload, typical corner       92.87 mW (goal 103.0)
Power, macro strobes counted          103.01 mW (own check, open)
Static IR drop, VDD / VSS             1.88 / 1.86 mV (0.16%)
Clock slew, worst clock pin           136 ps (at most 150, typical)
Port skew                             0.55 ns (at most 0.6)
Cells added, removed, moved, resized  664, 105, 0, 0
Nets rerouted                         964
Cell area                             744,619 um2
====================================  =================================

The own checks gave:

::

  signoff-scripts: passed: clock-report scan-shift reset-xcheck loop-latency utilization
    power-corrected-bad ring-counter ring-counter-bad counter-report counter-report-bad
    counter-clock-hold counter-frozen-check counter-frozen-bad
  signoff-scripts: OPEN groute-overflow ...
  signoff-scripts: OPEN counter-power-corrected ...
  signoff-scripts: counter: every own check passed but the open items of signoff/pending

``counter-report`` counts 860 nets that differ from release 1.3 and 105
that are gone, against sign-off's 964 rerouted nets. ``counter-power-corrected``
reads 103.01 mW: the macros' clock pins draw 65.05 mW counted edge by edge
against sign-off's 54.91 mW, as on release 1.3. The mask comparison found
Activ, GatPoly, Cont, pSD, NWell, Metal1 to Metal5 and Via1 to Via4 changed,
and TopMetal1, TopVia1 and the pin and text layers of Metal3 and above
unchanged.

``make REVISION=counter handoff`` wrote the views into
``build/handoff_counter`` and its check found 158 ports, 3 views and 0
faults.

3. Not run
==========

The kit's extra DRC rules are in run 30, and the rebuild from a clean
checkout in run 31.
