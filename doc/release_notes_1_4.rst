.. ===========================================================================
.. release_notes_1_4.rst
.. Release 1.4 of the SUNDRESS-TPD block
.. ===========================================================================

==============================
SUNDRESS-TPD Release 1.4
==============================

Release 1.4 is the counter revision of SUNDRESS-TPD
(``sundress_tpd_counter``, IDENT 0x7D04). CORRECTED_BITS (0x10) gives bits
15:0 of a 32-bit count of corrected decisions that holds at 0xFFFFFFFF
until a CLEAR or a core reset, and every request to 0x10 latches bits 31:16
of the same ring copy into the new read-only CORRECTED_BITS_HI (0x12), so a
read of 0x10 and then 0x12 gives one count. Everything else at the ports
and registers is release 1.3's cycle for cycle: the output beats,
FAILED_FRAMES, PAIR_COUNT, DROP_COUNT, the forwarding of other nodes'
packets, a pair period of 6,281 cycles and a latency of 6,291 cycles.

The change is a functional ECO on release 1.3's routed layout. Every cell of
release 1.3 keeps its place and size; 664 cells are added, 105 dead gates of
the replaced cones are removed, and 46,121 nets keep release 1.3's wiring
exactly. The base layers and Metal1 to Metal5 with their vias change, and
TopMetal1 does not (integration notes, section 13.4). Releases 1.0 to 1.3
and the base revision stay buildable and signed off as they were.

1. Contents
===========

The release contains the items given in the table below, in addition to
those of the earlier releases (their release notes).

==========================  ==================================================
Item                        Where
==========================  ==================================================
RTL changes                 ``counter/rtl/``, put in place of release 1.3's
                            units by ``counter/counter.mk``, listed by
                            ``design_counter.json``
ECO                         ``counter/eco_registers.txt``,
                            ``scripts/counter_patch.py``,
                            ``scripts/counter_legalize.py``,
                            ``scripts/counter_splice.py``,
                            ``flow/counter_*.tcl`` (``counter/README.rst``)
Start of the ECO            release 1.3's rebuild, checked against
                            ``runs/26_release_1_3_layout.sha256``
Unit testbench              ``tests/unit/ring_counter_tb.sv`` (``make
                            ring-counter``, ``ring-counter-bad``)
Proof against release 1.3   ``make counter-proofs``, ``counter-proofs-bad``
Testbench                   the top-level testbench with ``SUNDRESS_COUNTER``
Sign-off configuration      ``signoff/sundress_tpd_counter.toml``, with the
                            frozen table's generated list of removed cells
==========================  ==================================================

``make REVISION=counter handoff`` writes the hand-off views into
``build/handoff_counter``. The integration notes (section 13) give what
differs for the chip, and the specification (section 14) gives the
registers, the hold, the coherence of the two reads and the resets.

2. Sign-off
===========

The revision gave SIGNOFF PASS in a whole sign-off run with ``--record``
and again with ``--release`` (run 29), on the layout built from commit
022fd6d. Its figures against release 1.3's are given in the table below.

====================================  ========================  ========================
Figure                                Release 1.4 (run 29)      Release 1.3 (run 24)
====================================  ========================  ========================
Setup slack, worst                    +0.290 ns (func, slow)    +0.420 ns
Hold slack, worst                     +0.053 ns (func, fast)    +0.053 ns
Timed endpoints                       25,236                    24,872
Pair period and latency               6,281 and 6,291 cycles    6,281 and 6,291 cycles
Power, workload, sign-off             92.87 mW                  92.77 mW
Power, macro strobes counted          103.01 mW                 102.91 mW
Static IR drop, VDD / VSS             1.88 / 1.86 mV            1.89 / 1.85 mV
Cells added, removed, moved           664, 105, 0               (laid out anew)
Nets routed again                     964 of 46,981             (laid out anew)
Scan flip-flops                       5,922                     5,857
Clock gates                           19                        17
Cell area                             744,619 um2               735,347 um2
Global-route overflow                 842 tracks (release       842 tracks
                                      1.3's global route)
DRC (main rules), LVS, router         clean, clean, 0           clean, clean, 0
Coverage, lines and branches          99.2%, 97.9%              100%, 99.4%
Mutants caught, all and control       96.7%, 85%                96.7%, 95%
====================================  ========================  ========================

The project's own scripts passed on the revision: the counter cases of the
unit testbench with their twelve bad copies, the chains against release
1.3's (721 on each ``clk`` chain, 154 on ``ring_clk``) with their bad copy,
scan shift through all nine chains, the hold of the old registers below
every clock net that gained a load (+0.093 ns at the fast corner), the
frozen list against the patch with its bad copy, four-state reset on the
RTL and the netlist, the loop delay, the utilization and the clock report.
``groute-overflow`` and ``counter-power-corrected`` fail and stand in
``signoff/pending``. The proof against release 1.3 and the unit testbench
are run 28's, the ECO's stages run 27's.

3. Open items
=============

The items that the release leaves open are the following:

* The corrected workload power reads 103.01 mW against the goal of
  103.0 mW. The new cells draw about 0.05 mW, and the new wires raise the
  switching of release 1.3's nets and clock trees by about 0.06 mW. Three
  attempts gave 103.04, 103.02 and 103.01 mW (run 27), and release 1.3's
  cells may not be resized to win the rest back. Sign-off's own figure,
  92.87 mW, meets the goal; its estimate of the macros reads about 10 mW
  low on this revision as on release 1.3.
* The count above 0xFFFF, the hold and CORRECTED_BITS_HI are tested in the
  register ring's unit testbench only, and the proof against release 1.3
  assumes the count below saturation. The coverage that the top-level
  testbench leaves (the carry into bits 31:16 and the setting of the hold)
  and the control mutants 96 and 102 are caught there.
* The latch resetting to a non-zero value passes the top-level testbench;
  the unit testbench catches it. The ring copy reading 0 after a ring reset
  until the next refresh is not tested.
* Global routing keeps release 1.3's 842 tracks of overflow, open as for
  every level.
* The kit's extra DRC rules ran on the released GDS without fill (run 30);
  the density rules are left to the chip.
* The other known weaknesses of the earlier releases stay (their release
  notes).
