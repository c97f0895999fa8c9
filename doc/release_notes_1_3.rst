.. ===========================================================================
.. release_notes_1_3.rst
.. Release 1.3 of the SUNDRESS-TPD block
.. ===========================================================================

==============================
SUNDRESS-TPD Release 1.3
==============================

Release 1.3 is the low-power revision of SUNDRESS-TPD
(``sundress_tpd_lowpower``, IDENT 0x7D03). It has release 1.1's function
cycle for cycle at 8.47 ns: the same ports, output beats and register map,
the held FAILED_FRAMES, a pair period of 6,281 cycles, a fixed latency of
6,291 cycles and the loop of 15 and 11 cycles. It keeps release 1.0's
outline, pins, pin order, supply pins, TopMetal1 straps and macro places,
so it takes the same place in the chip, and it draws 92.77 mW in sign-off's
workload, 102.91 mW with the macros' accesses counted edge by edge, against
release 1.1's 108.0 and 110.0 mW.

The revision is laid out anew from its own synthesis, and every mask is
new. The first pass writes each bank word once, idle macro ports hold their
strobes low, the SISO's output register holds 80 bits in place of 224 as in
the speed grade, and twelve new clock gates stand on registers that are idle
most of a pair. The revision's RTL, constraints and layout settings are
files of its own, so releases 1.0, 1.1 and 1.2 and the base revision stay
buildable and signed off as they were.

1. Contents
===========

The release contains the items given in the table below, in addition to
those of the earlier releases (their release notes).

==========================  ==================================================
Item                        Where
==========================  ==================================================
RTL changes                 ``lowpower/rtl/``, put in place of release 1.1's
                            units by ``lowpower/lowpower.mk``, listed by
                            ``design_lowpower.json``
Constraints                 ``constraints/lowpower/``
Layout settings and stages  ``flow/lowpower_settings.tcl``,
                            ``flow/reset_tree.tcl`` (core reset tree after
                            placement), ``flow/power_recovery.tcl`` (stage
                            8_power after the ECO)
Proofs against release 1.1  ``make lowpower-proofs`` with its bad copies,
                            ``make mutant-proofs`` (15 and 91 on the
                            revision)
Power scripts               ``scripts/power_split.py`` (``make power-split``),
                            ``scripts/macro_energy.py`` (``make
                            power-corrected``),
                            ``scripts/register_activity.py`` (``make
                            register-activity-lowpower``)
Testbench                   the top-level testbench, unchanged
Sign-off configuration      ``signoff/sundress_tpd_lowpower.toml``
==========================  ==================================================

``make REVISION=lowpower handoff`` writes the hand-off views into
``build/handoff_lowpower``. The integration notes (section 12) give what
differs for the chip, and the specification (section 13) derives the
revision's budget.

2. Sign-off
===========

The revision gave SIGNOFF PASS in a whole sign-off run with ``--record``
and again with ``--release`` (run 24), on the layout built from commit
ebf7852; the record of its figures is commit 9e1adda. Its figures against
release 1.1's are given in the table below.

====================================  ========================  ========================
Figure                                Release 1.3 (run 24)      Release 1.1 (run 10)
====================================  ========================  ========================
Setup slack, worst                    +0.420 ns (func, slow)    +0.106 ns
Hold slack, worst                     +0.053 ns (func, fast)    +0.035 ns
Timed endpoints                       24,872                    24,497
Pair period and latency               6,281 and 6,291 cycles    6,281 and 6,291 cycles
Power, workload, sign-off             92.77 mW                  108.0 mW
Power, macro strobes counted          102.91 mW                 109.99 mW
Static IR drop, VDD / VSS             1.89 / 1.85 mV            1.73 / 1.94 mV
Cells after synthesis                 37,915                    38,334 (release 1.0's)
Scan flip-flops                       5,857                     5,764
Clock gates                           17                        5
Utilization at start of placement     48.32%                    48.09% (release 1.0's)
Cell area                             735,347 um2               738,363 um2
Global-route overflow                 842 tracks                999 tracks (release 1.0's)
DRC (main rules), LVS, router         clean, clean, 0           clean, clean, 0
Coverage, lines and branches          100%, 99.4%               100%, 99.4%
Mutants caught, all and control       96.7%, 95%                96.7%, 95%
====================================  ========================  ========================

The project's own scripts passed on the revision: the corrected power
against the goal (``power-corrected``) with its failing goal and sample,
scan shift through all nine chains, four-state reset on the RTL and the
netlist, the loop delay, the utilization check (48.32%, held to 48.3 +-
0.5%), the floorplan check and the clock report. ``groute-overflow`` fails
and stands in ``signoff/pending``. The proofs against release 1.1 and their
failing copies are run 23's. From a clean checkout of 231bb83, ``make
signoff-lowpower`` rebuilt the same routed layout and gave SIGNOFF PASS
with every figure of run 24 in 20 minutes, and the other four levels passed
again from clean checkouts of 9e1adda and 231bb83 (run 25).

3. Open items
=============

The items that the release leaves open are the following:

* Sign-off's power tool takes the macros' MEN, WEN and REN as independent
  and reads about 10 mW below the counted macro energy on this revision,
  whose strobes follow MEN. Its figure of 92.77 mW is not the revision's
  power; the corrected 102.91 mW is, and the own check ``power-corrected``
  holds it to the goal. The margin is 0.09 mW.
* Global routing ends with 842 tracks of overflow, the tightest area at 108%
  of what detailed routing can fill. Detailed routing then closes with no
  violation. The own check ``groute-overflow`` fails, and the item stands in
  ``signoff/pending``.
* The first pass's single write and the input buffer's capture gate have no
  register-matched proof against release 1.1. They are covered by the
  testbench and by the assertions first_write_channel,
  first_write_every_word and capture_gate_closed_hold in every run (run 23).
  The new channel registers, the gated registers with test_mode high and
  the top-level wiring are not proved.
* The hold delay cells varied from 342 to 756 (0.14 to 0.49 mW) between
  layouts with the same settings, and the corrected figure with them from
  102.91 to 103.26 mW, so the margin of 0.09 mW rests on this layout. The
  macro clock advance was not raised, because a larger one broke the port
  registers' clock skew in two layouts of three (run 22).
* The crossbar's half-row registers (about 0.8 mW) are not gated, because
  they capture the rotator on the path that closes with the least slack.
* The kit's density and extra DRC rules were not run on release 1.3.
* The held count needs 65,535 failing frames, which the top-level testbench
  cannot reach. The revision's register ring is release 1.1's with gates on
  its counters and snapshot, proved equal to it as enables; the held count
  itself is simulated only in the unit testbench on release 1.1's RTL.
* The other known weaknesses of the earlier releases stay (their release
  notes): the Hamming position order to be confirmed, the gaps of the
  testbench, the assumed TopMetal2 grid of the chip and power from a
  workload run without cell delays.
