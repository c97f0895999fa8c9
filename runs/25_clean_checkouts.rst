.. ===========================================================================
.. 25_clean_checkouts.rst
.. The five levels signed off from clean checkouts
.. ===========================================================================

====================================================
Run 25: The Five Levels Signed Off from Clean Checkouts
====================================================

1. What was run
===============

Commit 9e1adda holds the low-power revision's RTL, flow, settings and sign-off
record. It was cloned five times into empty folders beside the project, with
``build/`` linked to an empty folder and an empty home folder, and each
clone ran one sign-off, all five side by side on the 15-core machine with CI
and the low-power ``--release`` run: ``make signoff``, ``make signoff-drop``,
``make signoff-metal`` (which rebuilt release 1.0, checked it against
``runs/10_release_1_0_layout.sha256`` and ran the metal ECO),
``make signoff-fast`` and ``make signoff-lowpower``.

Two of them did not finish. The final revision's sign-off process was
killed by the kernel for want of memory, with seven runs on the machine,
after its power check. The low-power revision stopped in its power recovery
stage, because a hooks procedure that the stage calls
(``estimate_net_parasitics``) stood in the working tree but not in the
commit. The hooks were committed (a097be5, with the bad-copy runner's fix in
231bb83), and both levels ran again from clean checkouts of 231bb83. The
commits between 9e1adda and 231bb83 change documents, the low-power
revision's hooks and its bad-copy runner, none of them an input of the other
three levels.

2. Results
==========

The results are given in the table below.

=========  ========  ===============================================  =========  ========
Level      Commit    Result                                           Time       Own
                                                                                 scripts
=========  ========  ===============================================  =========  ========
Base       9e1adda   SIGNOFF PASS, 30 passed                          29 min     passed
Final      231bb83   SIGNOFF PASS, 31 passed                          13 min     passed
Metal      9e1adda   SIGNOFF PASS, 31 passed, release 1.0's rebuild    32 min     passed
                     equal to its checksums
Grade      9e1adda   SIGNOFF PASS, 31 passed                          31 min     passed
Low-power  231bb83   SIGNOFF PASS, 31 passed, corrected power         20 min     passed
                     102.91 mW
=========  ========  ===============================================  =========  ========

Every own-script run printed ``groute-overflow`` as the one open item of
``signoff/pending``. The routed DEFs equal the released ones: the speed
grade's run 14's (04e67d4a...), the metal revision's run 10's (f9fe09d6...)
and the base revision's (6a4645b7...). The low-power revision's routed DEF equals run 24's (788dcab0...), and its
figures equal run 24's: setup +0.420 ns, hold +0.053 ns, 92.77 mW (102.91 mW
corrected), IR drop 0.157%. Every run passed the lock and record checks.

CI (``.ci/run``) ran on a clean clone of 9e1adda beside the sign-offs and
passed 43 of 43 steps in 20 minutes 43 seconds.
