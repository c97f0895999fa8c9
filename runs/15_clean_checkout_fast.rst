.. ===========================================================================
.. 15_clean_checkout_fast.rst
.. Release 1.2 and the released revisions from clean checkouts
.. ===========================================================================

===================================================================
Run 15: Release 1.2 and the Released Revisions from Clean Checkouts
===================================================================

1. What was run
===============

Commit 15f50a8, the release commit of release 1.2, was cloned twice into
empty folders beside the project, with no ``build/`` and an empty home
folder. In the first clone ``make signoff-fast`` synthesized the grade's
RTL, laid it out through the ECO stage, and ran the whole sign-off and the
project's own scripts. In the second clone ``make signoff-metal`` rebuilt
release 1.0's layout, checked it against the checksums of release 1.0's
build and ran the metal ECO and its sign-off, and then ``make signoff-drop``
and ``make signoff`` ran, one after the other. This shows that the grade's
changes to the shared flow scripts (``setup.tcl``, ``groute.tcl``,
``eco.tcl``, the hand-off rules) leave the released builds as they were.

CI (``.ci/run``) ran on a third clone of commit 113e0f9, which adds only
documents to 15f50a8, with an empty home folder.

2. Results
==========

Every run ended with exit status 0, and every sign-off gave SIGNOFF PASS
with its lock check passed and its record check within 2% of
``runs/signoff.csv``. The lines below are from the grade's run and from the
metal revision's start check.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sundress_tpd_fast: 31 passed; not applicable: rebuilt, levels, faults
  signoff-scripts: passed: check-floorplan clock-report scan-shift reset-xcheck loop-latency utilization
  signoff-scripts: fast: every own check passed but the open items of signoff/pending
  layout_checksum: build/flow_drop/7_eco/6_final.def equals the recorded layout
  layout_checksum: build/flow_drop/7_eco/6_final.gds equals the recorded layout

The run times are given in the table below.

================================  ===========  =====================================
Run                               Commit       Wall time
================================  ===========  =====================================
``make signoff-fast``             15f50a8      12 min 32 s
``make signoff-metal``            15f50a8      12 min 5 s, release 1.0's layout
                                               rebuilt and checked first
``make signoff-drop``, after it   15f50a8      7 min 34 s, layout already built
``make signoff``                  15f50a8      10 min 44 s
``.ci/run``                       113e0f9      8 min 30 s, 29 of 29 steps passed
``.ci/run``, with the crossbar    df14649      7 min 43 s, 31 of 31 steps passed
proof
================================  ===========  =====================================

The grade's routed DEF equals run 14's (SHA-256 04e67d4a...), and its
sign-off figures equal run 14's. The metal revision's routed DEF equals run
10's (f9fe09d6...), release 1.0's rebuilt DEF and GDS equal the recorded
checksums, and the base revision's routed DEF equals that of the project's
own build (6a4645b7...). The sign-off figures of the three released
revisions equal those of runs 10, 07 and 08. Each revision's own scripts
passed and printed ``groute-overflow`` as the one open item of
``signoff/pending``.
