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
so it takes the same place in the chip, and it draws @PSO@ mW in sign-off's
workload, @PCORR@ mW with the macros' accesses counted edge by edge, against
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

@SIGNOFF@

3. Open items
=============

The items that the release leaves open are the following:

* Sign-off's power tool takes the macros' MEN, WEN and REN as independent
  and reads about 10 mW below the counted macro energy on this revision,
  whose strobes follow MEN. Its figure of @PSO@ mW is not the revision's
  power; the corrected @PCORR@ mW is, and the own check ``power-corrected``
  holds it to the goal. The margin is @MARGIN@ mW.
* Global routing ends with 718 tracks of overflow, the tightest area at 109%
  of what detailed routing can fill. Detailed routing then closes with no
  violation. The own check ``groute-overflow`` fails, and the item stands in
  ``signoff/pending``.
* The first pass's single write and the input buffer's capture gate have no
  register-matched proof against release 1.1. They are covered by the
  testbench and by the assertions first_write_channel,
  first_write_every_word and capture_gate_closed_hold in every run (run 23).
  The new channel registers, the gated registers with test_mode high and
  the top-level wiring are not proved.
* The hold delay cells, 0.3 to 0.5 mW, remain above release 1.1's 0.15 mW,
  and their count varied from 432 to 756 between layouts with the same
  settings. Raising the macro clock advance cut them in one layout but broke
  the port registers' clock skew in two of three (run 22).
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
