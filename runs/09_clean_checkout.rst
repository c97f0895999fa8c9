.. ===========================================================================
.. 09_clean_checkout.rst
.. Both revisions rebuilt from a clean checkout
.. ===========================================================================

=====================================
Run 09: Rebuild from a Clean Checkout
=====================================

1. What was run
===============

Commit 5fb0b8e, the release commit of release 1.0, was cloned twice into
empty folders with no ``build/``. In one clone ``make signoff-drop`` and in
the other ``make signoff`` ran side by side, each with an empty home folder
and only ``PATH`` and ``PDK_ROOT`` set. Each rebuilt its revision from the
RTL through synthesis, layout, the sign-off extraction and the ECO stage to
the GDS, ran the whole sign-off and then the project's own scripts. The
commits after 5fb0b8e change documents only.

2. Results
==========

Both runs ended with exit status 0. The sign-off run of each gave SIGNOFF
PASS, and its record check found the main figures within 2% of
``runs/signoff.csv``:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sundress_tpd_drop: 30 passed; not applicable: lock, rebuilt, levels, faults

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sundress_tpd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check does not apply in a clone outside the project's home folder,
because the locked limits are not found beside it. It passed in runs 07 and
08. The run times and figures are given in the table below, against runs 07
and 08.

====================================  ======================  ======================
Figure                                ``make signoff-drop``   ``make signoff``
====================================  ======================  ======================
Wall time                             14 min 27 s             13 min 16 s
Setup slack, func, slow               +0.105 ns (run 07:      +0.141 ns (run 08:
                                      +0.105 ns)              +0.141 ns)
Hold slack, func, fast                +0.035 ns (+0.035)      +0.038 ns (+0.038)
Power, workload                       108.0 mW (108.0)        106.1 mW (106.1)
Static IR drop                        1.94 mV (1.94)          2.45 mV (2.45)
Cell area                             738,363 um2 (738,363)   667,233 um2 (667,233)
Wire length                           3.21 m (3.21)           2.98 m (2.98)
====================================  ======================  ======================

Every figure equals that of runs 07 and 08, and the routed DEF of the final
revision is identical to run 07's. Its GDS has the same length and differs in
984 bytes, which begin with the library's write time in the stream's header.
The project's own scripts passed in both runs: the floorplan check, scan
shift (9 chains, 122 to 706 and 90 to 603 flops), four-state reset, loop
delay 15 and 11 cycles, and utilization 48.09% and 43.62%.

3. Not run
==========

The two runs shared the machine with each other, so their wall times are
longer than a run alone would take. The hand-off views were not written in
the clones.
