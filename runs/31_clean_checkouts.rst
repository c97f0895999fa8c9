.. ===========================================================================
.. 31_clean_checkouts.rst
.. The six levels signed off from clean checkouts, and CI alone
.. ===========================================================================

=========================================================
Run 31: The Six Levels Signed Off from Clean Checkouts
=========================================================

1. What was run
===============

Commit 022fd6d holds the counter revision's RTL, ECO, sign-off
configuration and record; the commits after it change documents and the
record of runs. It was cloned six times into empty folders beside the
project, with ``build/`` linked to an empty folder, an empty home folder and
only ``PATH`` and ``PDK_ROOT`` set, and each clone ran one sign-off: ``make
signoff-counter`` (which rebuilt release 1.3, checked it against
``runs/26_release_1_3_layout.sha256``, ran the ECO and signed it off),
``make signoff-lowpower``, ``make signoff-metal`` (which rebuilt release 1.0
and checked it against ``runs/10_release_1_0_layout.sha256``), ``make
signoff``, ``make signoff-drop`` and ``make signoff-fast``. At most four ran
side by side on the 15-core machine, with the extra DRC run of run 30 and a
test of the counter's CI steps beside them, so the times are those of a
shared machine.

2. Results
==========

The results are given in the table below.

==========  ===============================================  =========  ================
Level       Result                                           Time       Own scripts
==========  ===============================================  =========  ================
Counter     SIGNOFF PASS, 31 passed; release 1.3's rebuild   36.5 min   passed, two open
            equal to its checksums
Low-power   SIGNOFF PASS, 31 passed                          28.8 min   passed, one open
Metal       SIGNOFF PASS, 31 passed; release 1.0's rebuild   18.5 min   passed, one open
            equal to its checksums
Base        SIGNOFF PASS, 30 passed                          19.0 min   passed, one open
Final       SIGNOFF PASS, 31 passed                          20.2 min   passed, one open
Grade       SIGNOFF PASS, 31 passed                          16.3 min   passed, one open
==========  ===============================================  =========  ================

Every own-script run printed ``groute-overflow`` as open, and the counter
revision's also ``counter-power-corrected`` (103.01 mW), the items of
``signoff/pending``. The routed layouts equal the released ones: the
counter revision's DEF and GDS equal run 29's (34b7fce4..., written as
``runs/31_release_1_4_layout.sha256``), the low-power revision's equal run
24's (788dcab0...), release 1.0's its checksums, and the metal revision's,
the grade's and the base revision's DEFs run 25's (f9fe09d6..., 04e67d4a...,
6a4645b7...). Every run passed the lock and record checks.

3. CI
=====

CI (``.ci/run``) ran three times on clean clones with an empty home folder
and nothing else on the machine. The first run, of 392d1fd, failed
``lowpower_proofs`` and ``counter_proofs`` in 0 s: the background steps
stamp the same RTL copies at once, and two of them raced on one temporary
stamp file (``mv: cannot stat 'build/metal/rtl.hash.new'``). Commit 19dc0e5
gives each stamp a temporary file of its own. The second run, of 19dc0e5,
passed 47 of 48 steps in 16 min 16 s; ``fast_signoff_function`` failed
inside sign-off's mutant runner, which could not start its own bench script
(``Text file busy``), a step that passed in the first run and in every
sign-off of run 31. It is listed here as a miss of that run. The third run,
of 19dc0e5 again, passed 48 of 48 steps in 15 min 57 s. The counter
revision's chain (release 1.3's rebuild, the ECO through placement, its
equivalence, early sign-off, frozen and scan-shift checks) took 16 min in
both complete runs, the longest step, so CI stays within 20 minutes.
