.. ===========================================================================
.. release_notes_1_1.rst
.. Release 1.1 of the SUNDRESS-TPD block
.. ===========================================================================

==============================
SUNDRESS-TPD Release 1.1
==============================

Release 1.1 is the metal revision of SUNDRESS-TPD (``sundress_tpd_metal``,
IDENT 0x7D03). FAILED_FRAMES holds at 0xFFFF until a CLEAR or a core reset,
where release 1.0 wraps it, so that a ground station that polls it about
once a second never reads a small count after a total loss of decoding. A
frame that fails in the cycle of a CLEAR is counted after it, also when the
counter was held. CORRECTED_BITS and everything else at the ports and
registers are as in release 1.0.

The change is made after release 1.0's base-layer masks, in the metal and
via layers alone, on 19 of the spare gates that release 1.0 placed. No cell
is added, removed, moved or resized, and every net outside the change keeps
release 1.0's wiring. Release 1.0 and the base revision stay buildable and
signed off as they were.

1. Contents
===========

The release contains the items given in the table below, in addition to
release 1.0's (release notes of release 1.0).

==========================  ==================================================
Item                        Where
==========================  ==================================================
RTL patch                   ``eco/metal.patch``, applied by make to a copy of
                            the final revision's RTL, listed by
                            ``design_metal.json``
Gate-level change           ``eco/metal_change.tcl``, described in
                            ``eco/metal.rst``
ECO stage                   ``flow/metal_eco.tcl``, ``flow/metal_final.tcl``,
                            ``scripts/def_splice.py``
Start check                 ``scripts/layout_checksum.py`` and release 1.0's
                            checksums in ``runs/``
Testbench                   the top-level testbench with ``SUNDRESS_METAL``,
                            and the unit testbench
                            ``tests/unit/ring_saturation_tb.sv``
Sign-off configuration      ``signoff/sundress_tpd_metal.toml``
==========================  ==================================================

``make REVISION=metal handoff`` writes the hand-off views into
``build/handoff_metal``, the same files as release 1.0's. The integration
notes (section 10) give what differs for the chip.

2. Sign-off
===========

The release commit is 610a192. The commits after it change documents and
add run records only. The metal revision gave SIGNOFF PASS in a whole
sign-off run and again with ``--release`` (run 10). From a clean checkout of
the release commit, ``make signoff-metal`` rebuilt release 1.0's layout,
checked it, ran the ECO and gave SIGNOFF PASS with the same figures in 13
minutes (run 11). Its figures against release 1.0's are given in the
table below.

====================================  ========================  ========================
Figure                                Release 1.1 (run 10)      Release 1.0 (run 07)
====================================  ========================  ========================
Setup slack, func, slow               +0.106 ns                 +0.105 ns
Hold slack, func, fast                +0.035 ns                 +0.035 ns
Setup / hold slack, shift             +3.002 / +0.035 ns        +3.007 / +0.035 ns
Worst slack of the change's paths     +1.169 ns setup (slow),
                                      +0.372 ns hold (fast)
Pair period and latency               6,281 and 6,291 cycles    6,281 and 6,291 cycles
Power, workload                       108.0 mW                  108.0 mW
Static IR drop, chip's feed points    1.94 mV (0.16%)           1.94 mV (0.16%)
Cells added, removed, moved, resized  0, 0, 0, 0
Nets rerouted                         48
DRC (main rules), LVS, router         clean, clean, 0           clean, clean, 0
Coverage, lines and branches          100%, 99.4%               100%, 99.4%
Mutants caught, all and control       96.7%, 85%                96.7%, 85%
====================================  ========================  ========================

The equivalence check proved the changed layout equal to the synthesized
patched RTL. The frozen check found every cell, fill included, in release
1.0's place with release 1.0's master, and the pins, their order, the outline
and the masks Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2
unchanged. The masks Metal1 to Metal3 and Via1 and Via2 change, and Metal4 and
Via3 change only where nine of the change's nets lost short pieces of release
1.0's wire.

The project's own scripts passed on the metal revision: scan shift through
every chain, four-state reset on the RTL and the changed netlist, the loop
delay, utilization, the clock report at both corners and the unit testbench
of the held count, which also misses on the final revision's RTL as it
must. Release 1.0's layout is rebuilt by make and checked against the
checksums of the release commit's build before the change starts.

3. Open items
=============

The items that the release leaves open are the following:

* The held count and the CLEAR cycle at 0xFFFF are simulated only in the
  unit testbench of the register ring, on the RTL, because the top level
  cannot fail 65,535 frames in the time that sign-off gives its testbench.
  On the changed netlist the 16 count registers and the IDENT bit are
  proved against the patched RTL by sign-off's equivalence checks, not
  simulated, and a mutant of the saturation logic would survive sign-off's
  mutant check, which runs the top-level testbench alone.
* Release 1.0's global-route overflow of 999 tracks stays, since the
  revision keeps release 1.0's wiring (``signoff/pending``).
* The kit's density rules were not run on release 1.1, because the chip
  adds the metal fill. Its extra DRC rules ran after the release (section
  4).
* The items of release 1.0 that stay open are those of its release notes
  (sections 3 and 4).

4. Checks after the release
===========================

The checks below were run on release 1.1 before the chip's tape-out. None
of them found a fault, so its RTL, ECO script and layout are unchanged, and
no mask above Metal4 changed.

* The kit's extra DRC rules, which every sign-off run of this size leaves
  out, on release 1.1's GDS: 862 rules, no marker, in 44 minutes (run 16).
* The testbench's reset sweeps now reach every ``clk`` and ``ring_clk``
  cycle of a transfer at 8.47 ns, for a core reset, a ring reset and both
  together (119 of 119 and 20 of 20, where a ring reset alone in a CLEAR
  can reach 39 of the ``clk`` cycles), against 47 of 50 before (run 18).
  A least-lag check of the counter copies catches mutants 108 and 110. The
  metal revision's function sign-off covers 558 of 558 lines and 179 of 180
  branches and catches 29 of 30 and 19 of 20 mutants.
* The two survivors, 15 and 91, are proved unobservable at the ports by
  property checks from the all-zero start, at the register ring and at the
  component SISO (run 19).
* ``make signoff-metal`` from a clean checkout of 5c03618 with the new
  testbench, on release 1.0's layout rebuilt and checked against its
  checksums: SIGNOFF PASS with the lock and record checks passed, the
  routed DEF equal to run 10's and run 10's figures (setup +0.106 ns, hold
  +0.035 ns, 108.0 mW), in 41 minutes on a shared machine (run 20).
