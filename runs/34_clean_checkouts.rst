.. ===========================================================================
.. 34_clean_checkouts.rst
.. The seven levels signed off from clean checkouts, and CI alone
.. ===========================================================================

==========================================================
Run 34: The Seven Levels Signed Off from Clean Checkouts
==========================================================

1. What was run
===============

Each level was signed off from a clean checkout twice: first of commit
331c2b6, which holds the square derivative's flow, sign-off configuration
and open items as run 33 signed them off, and then of commit b97b496, which
adds the own check ``square-workload-equal``, takes an unused setting out of
``flow/square_settings.tcl`` and brings the documents. Each commit was
cloned seven times into empty folders beside the project, with ``build/``
linked to an empty folder, an empty home folder and only ``PATH`` and
``PDK_ROOT`` set, and each clone ran one sign-off: ``make signoff-square``,
``make signoff-counter`` (which rebuilt release 1.3, checked it against
``runs/26_release_1_3_layout.sha256``, ran the ECO and signed it off),
``make signoff-lowpower``, ``make signoff-metal`` (which rebuilt release 1.0
and checked it against ``runs/10_release_1_0_layout.sha256``), ``make
signoff``, ``make signoff-drop`` and ``make signoff-fast``. At most four ran
side by side on the 15-core machine, the first batch beside the extra DRC
run of run 33, so the times are those of a shared machine.

CI (``.ci/run``) ran alone on the machine from clean checkouts of b97b496 and 7681c19
with an empty home folder.

2. Results
==========

The results of both batches are given in the table below.

==========  ====================================  =========  =========  ================
Level       Result, both batches                  331c2b6    b97b496    Own scripts
==========  ====================================  =========  =========  ================
Square      SIGNOFF PASS, 30 passed               27.2 min   25.8 min   passed, one open
Counter     SIGNOFF PASS, 31 passed; release      39.9 min   36.0 min   passed, two open
            1.3's rebuild equal to its checksums
Low-power   SIGNOFF PASS, 31 passed               34.4 min   31.2 min   passed, one open
Metal       SIGNOFF PASS, 31 passed; release      21.2 min   19.4 min   passed, one open
            1.0's rebuild equal to its checksums
Base        SIGNOFF PASS, 30 passed               19.1 min   16.8 min   passed, one open
Final       SIGNOFF PASS, 31 passed               20.2 min   19.5 min   passed, one open
Grade       SIGNOFF PASS, 31 passed               16.4 min   16.6 min   passed, one open
==========  ====================================  =========  =========  ================

Every own-script run printed ``groute-overflow`` as open, and the counter
revision's also ``counter-power-corrected`` (103.01 mW), the items of
``signoff/pending``. The square derivative's sign-off compared its figures
with the row that run 33 recorded and found them equal, and its routed DEF
and GDS equal run 33's, whose checksums are now
``runs/34_release_2_0_layout.sha256``. The low-power revision's DEF equals
run 24's (788dcab0...), the counter revision's equals release 1.4's
(34b7fce4...), and releases 1.0 and 1.3 were rebuilt equal to their
checksums on the way to the metal and counter sign-offs. In the second
batch the square derivative's own scripts also ran ``square-workload-equal``
and its bad copy, which passed.

3. CI
=====

CI on b97b496, alone on the machine, passed 51 of 51 steps in 18 min 11 s.
The square derivative adds three steps: ``square_design`` in 1 s, its
function sign-off in 371 s and its flow through placement with its checks
in 357 s, both in the background. The flow's parts took 124 s to
placement, 115 s for the floorplan check with its six bad copies, 94 s for
the early sign-off, 11 s for the equivalence of the placed netlist and 8 s
for the own checks. The longest step stays the counter's ECO chain, 1,082 s.

In that run the chains' first parts (the counter's ECO and the square's
flow) wrote the same log file as the CI step that ran the chain, so the
step logs were mixed; the steps' verdicts were not. Commit ad2a69a gives
each part a log of its own. CI ran again, alone on the machine, from a
clean checkout of 7681c19, which holds that fix and the documents: 51 of 51
steps passed in 17 min 5 s, with each part's log apart. The square's chain
took 323 s (119 s to placement, 98 s for the floorplan check and its bad
copies, 82 s for the early sign-off) and the counter's 1,016 s.

4. Not run
==========

The commits after b97b496 change the two CI chain scripts, a report of the
port windows (``flow/square_windows.tcl``, run by hand and read by no
stage), ``tools/README.rst`` and documents. No sign-off or layout stage
reads them, so the sign-offs were not run again on them.
