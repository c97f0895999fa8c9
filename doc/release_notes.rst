.. ===========================================================================
.. release_notes.rst
.. Release 1.0 of the SUNDRESS-TPD block
.. ===========================================================================

==============================
SUNDRESS-TPD Release 1.0
==============================

Release 1.0 is the final revision of SUNDRESS-TPD (``sundress_tpd_drop``,
IDENT 0x7D02), the soft-decision decoder of the 3-D extended-Hamming and
parity product code, laid out flat on IHP SG13G2 in the outline frozen for
it and signed off. It adds to the base revision the quality check of pass 12:
an uncorrected-frame flag in bit 25 of each frame's last output beat and the
ring registers CORRECTED_BITS (0x10) and FAILED_FRAMES (0x11). The base
revision (``sundress_tpd``, IDENT 0x7D01) stays buildable from its own files
and is signed off on the same flow.

1. Contents
===========

The release commit is 5fb0b8e. The commits after it change documents only,
and add the records of the runs made on it. The release contains the items
given in the table below.

==========================  ==================================================
Item                        Where
==========================  ==================================================
RTL                         ``rtl/`` and the seven final-revision units in
                            ``rtl/drop``, listed by ``design_drop.json``
Patch against the base      ``eco/drop.patch``, written from ``rtl/drop``
Testbench and model         ``tb/``, ``model/``, ``tests/``
Constraints                 ``constraints/`` (modes ``func`` and ``shift``)
Flow                        ``Makefile``, ``flow/``, ``tools/``, ``scripts/``
Sign-off configuration      ``signoff/sundress_tpd_drop.toml`` and
                            ``signoff/sundress_tpd.toml``
Documents                   ``doc/`` (specification, interface, integration
                            notes, design review, model), ``runs/``
==========================  ==================================================

The hand-off views are built from the signed-off layout by
``make REVISION=drop handoff`` into ``build/handoff_drop``: GDS, abstract
LEF, netlist, Liberty at the slow, typical and fast corners, SPEF of each
corner from sign-off's extraction, the SDC of each mode as written and as
read, and the scan chain list. The integration notes describe them.

2. Sign-off
===========

Both revisions were built from the flow of commit e5657f3 and gave SIGNOFF
PASS in a whole sign-off run and again with ``--release``. From a clean
checkout of the release commit, ``make signoff-drop`` (14 minutes) and
``make signoff`` (13 minutes) rebuilt them, gave SIGNOFF PASS and reproduced
every figure (run 09). Their figures are given in the table below.

====================================  ========================  ========================
Figure                                Final revision (run 07)   Base revision (run 08)
====================================  ========================  ========================
Setup slack, func, slow               +0.105 ns                 +0.141 ns
Hold slack, func, fast                +0.035 ns                 +0.038 ns
Setup / hold slack, shift             +3.007 / +0.035 ns        +4.581 / +0.038 ns
Pair period and latency               6,281 and 6,291 cycles    6,281 and 6,291 cycles
Power, workload                       108.0 mW                  106.1 mW
Static IR drop, chip's feed points    1.94 mV (0.16%)           2.45 mV (0.20%)
Cells after synthesis                 38,334                    36,601
Utilization at start of placement     48.09%                    43.62%
Die                                   2,943,900 um2             2,943,900 um2
DRC (main rules), LVS, router         clean, clean, 0           clean, clean, 0
Coverage, lines and branches          100%, 99.4%               100%, 99.4%
Mutants caught, all and control       96.7%, 85%                96.7%, 85%
====================================  ========================  ========================

The project's own scripts passed on both revisions: scan shift through every
chain, four-state reset on the RTL and the netlist, loop delay of 15 and 11
cycles, utilization at the start of placement and the floorplan check. The
final revision's frozen check holds its outline, pins and pin order to the
base floorplan. The kit's extra DRC rules ran once on the final revision's
GDS in a run of their own (run 07, section 6).

3. Open items
=============

The items that the release leaves open are the following:

* Global routing ends with 999 (final) and 850 (base) tracks of overflow
  against the adjusted capacity, every one on an edge with free tracks, and
  detailed routing then closes with no violation. The own check
  ``groute-overflow`` fails and the item stands in ``signoff/pending``
  (run 06).
* The kit's density rules were not run, because the block carries no metal
  fill. The chip adds fill and runs them.
* The transmitter's encoder must use the Hamming position order of the
  specification (section 1.1), which has not been confirmed.
* Sign-off holds the static drop to the whole 3%, while the block's share is
  1%. Both revisions lie under 0.2%.

4. Known weaknesses
===================

The weaknesses below are known and have no fix in this release:

* Four mutants survive the testbench in both revisions: the missing reset of
  ``u_clear_ack_sync.meta``, the Hamming path's clock enable stuck at 1 (a
  power-only change), and the two inverted load conditions of the counter
  snapshot. No check at the ports tells them from the design. A second draw
  left one more unexplained survivor, a Hamming metric sum bit stuck at 1
  (``tb/README.rst``).
* Equivalence of the RTL with the final netlist rests, for 94 of 20,867
  compare points of the final revision (92 of 18,314 of the base), on 20,000
  random cycles rather than a proof, mostly in the Hamming SISO.
* The testbench does not cover a CLEAR during an output pair, the 16-bit wrap
  of the new counters, or the new counters in the reset-sweep polls.
* The chip's TopMetal2 grid of the IR run is an assumption (integration
  notes, section 3), and the drop in it and in the TopVia2 cuts is computed by
  hand.
* Power comes from a workload run without cell delays, so glitch power is
  left out.
* The pins moved against run 05's layout when the edge channels were added,
  so a pin map taken from an older abstract is out of date.
