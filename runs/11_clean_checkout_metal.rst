.. ===========================================================================
.. 11_clean_checkout_metal.rst
.. Release 1.1 and both other revisions from clean checkouts
.. ===========================================================================

==================================================
Run 11: Release 1.1 Rebuilt from a Clean Checkout
==================================================

1. What was run
===============

Commit 610a192, the release commit of release 1.1, was cloned into an empty
folder with no ``build/``, and ``make signoff-metal`` ran there with an empty
home folder. Make rebuilt release 1.0's layout from the RTL through
synthesis, layout, the sign-off extraction and the timing ECO, checked it
against the checksums of release 1.0's build, synthesized the patched RTL,
ran the metal ECO stage, the whole sign-off of the metal revision and the
project's own scripts. The commits after 610a192 change documents and add
run records only.

Commit d12dc66, which differs from 610a192 only in two names of the metal
revision's frozen table, a check target that builds nothing and documents,
was cloned twice before it. In one clone ``make signoff-metal`` and then
``make signoff-drop`` ran, and in the other ``make signoff``, side by side,
to show that the make changes of the metal revision leave the other two
revisions as they were.

2. Results
==========

Every run ended with exit status 0, and every sign-off run gave SIGNOFF PASS
with its record check within 2% of ``runs/signoff.csv``:

::

  layout_checksum: build/flow_drop/7_eco/6_final.def equals the recorded layout
  layout_checksum: build/flow_drop/7_eco/6_final.gds equals the recorded layout
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sundress_tpd_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
  signoff-scripts: passed: clock-report scan-shift reset-xcheck loop-latency utilization ring-saturation ring-saturation-bad
  signoff-scripts: OPEN groute-overflow  global route leaves 850 (base, run 08) and 999 (final revision, ...
  signoff-scripts: metal: every own check passed but the open items of signoff/pending

The lock check does not apply in a clone outside the project's home folder,
because the locked limits are not found beside it. It passed in run 10. The
run times are given in the table below.

========================================  ===========  ==================================
Run                                       Commit       Wall time
========================================  ===========  ==================================
``make signoff-metal``, release 1.1       610a192      13 min 20 s, release 1.0's layout
                                                       rebuilt first
``make signoff-metal``                    d12dc66      14 min 5 s, the same
``make signoff-drop``, after it           d12dc66      8 min 13 s, layout already built
``make signoff``, side by side            d12dc66      11 min 16 s
========================================  ===========  ==================================

Every sign-off figure of the three revisions equals that of runs 10, 07 and
08, but the simulation time. The metal revision's routed DEF is identical
to run 10's in every clone (SHA-256 f9fe09d6...), and release 1.0's rebuilt
DEF and GDS equal the recorded checksums. The project's own scripts passed
on the three revisions, and each printed ``groute-overflow`` as the one open
item of ``signoff/pending``.
