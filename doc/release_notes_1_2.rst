.. ===========================================================================
.. release_notes_1_2.rst
.. Release 1.2 of the SUNDRESS-TPD block
.. ===========================================================================

==============================
SUNDRESS-TPD Release 1.2
==============================

Release 1.2 is the 125 MHz speed grade of SUNDRESS-TPD
(``sundress_tpd_fast``, IDENT 0x7D03), for the part of the terminal that
carries 160 Mb/s. It has release 1.1's function cycle for cycle at a core
clock of 8.00 ns: the same ports, output beats and register map, the held
FAILED_FRAMES, a pair period of 6,281 cycles, a fixed latency of 6,291
cycles and the loop of 15 and 11 cycles. It keeps release 1.0's outline,
pins, pin order, supply pins and macro placement, so it takes the same place
in the chip.

The grade is laid out anew from its own synthesis, and every mask is new.
Two RTL changes gain the time, neither of them seen at a port or register:
the crossbar's read selects are held in one copy per output group, and the
SISO's output register holds the scaled extrinsic and the decision of each
position. The grade's RTL, constraints and layout settings are files of its
own, so releases 1.0 and 1.1 and the base revision stay buildable and signed
off as they were.

1. Contents
===========

The release contains the items given in the table below, in addition to
those of releases 1.0 and 1.1 (their release notes).

==========================  ==================================================
Item                        Where
==========================  ==================================================
RTL changes                 ``fast/rtl/``, put in place of release 1.1's
                            units by ``fast/fast.mk``, listed by
                            ``design_fast.json``
Constraints                 ``constraints/fast/``
Layout settings             ``flow/fast_settings.tcl``,
                            ``flow/fast_wire_rc.tcl``
Timing reports              ``flow/fast_paths.tcl`` (endpoints by path
                            group), ``flow/fast_macro_paths.tcl`` (macro
                            paths at both corners)
Proofs against release 1.1  ``make REVISION=fast fast-equiv`` and
                            ``fast-equiv-changes`` (no answer),
                            ``make fast-crossbar-proof``
Testbench                   the top-level testbench, unchanged
Sign-off configuration      ``signoff/sundress_tpd_fast.toml``
==========================  ==================================================

``make REVISION=fast handoff`` writes the hand-off views into
``build/handoff_fast``, the same files as release 1.0's. The integration
notes (section 11) give what differs for the chip, and the specification
(section 12) derives the grade's budgets.

2. Sign-off
===========

The grade gave SIGNOFF PASS in a whole sign-off run and again with
``--release`` (run 14). Its layout was built from the RTL and flow of
commits 27f0d22, ef9baeb, cdb4b56 and e99238f. The release commit is
15f50a8, at which ``--release`` passed; the commits after it change
documents, run records and the tools' README only. From a clean checkout of
it, ``make signoff-fast`` rebuilt the same routed layout and gave SIGNOFF
PASS with every figure of run 14 in 12 minutes 32 seconds (run 15). Its
figures against release 1.1's are given in the table below.

====================================  ========================  ========================
Figure                                Release 1.2 (run 14)      Release 1.1 (run 10)
====================================  ========================  ========================
Core clock                            8.00 ns (125 MHz)         8.47 ns (118 MHz)
Setup slack, func, slow               +0.124 ns                 +0.106 ns
Hold slack, func, fast                +0.079 ns                 +0.035 ns
Timed endpoints                       24,337                    24,497
Pair period and latency               6,281 and 6,291 cycles    6,281 and 6,291 cycles
Latency spread                        0                         0
Loop, x and y or z passes             15 and 11 cycles          15 and 11 cycles
Power, workload                       115.5 mW                  108.0 mW
Static IR drop, VDD / VSS             1.65 / 1.56 mV            1.73 / 1.94 mV
Cells after synthesis                 37,174                    38,334 (release 1.0's)
Scan flip-flops                       5,716                     5,764
Utilization at start of placement     47.9%                     48.09% (release 1.0's)
Cell area                             755,008 um2               738,363 um2
Global-route overflow                 1,449 tracks              999 tracks (release 1.0's)
DRC (main rules), LVS, router         clean, clean, 0           clean, clean, 0
Antenna violations                    0                         0
Coverage, lines and branches          100%, 99.5%               100%, 99.4%
Mutants caught, all and control       96.7%, 85%                96.7%, 85%
====================================  ========================  ========================

DRC ran the kit's main rules, 590 of them. Sign-off's equivalence checks
proved the synthesized and final netlists equal to the grade's RTL, and all
12 runs of the testbench passed on both netlists.

The macro paths on sign-off's parasitics (``make REVISION=fast
fast-macro-report``) are given in the specification (section 12.4). The
thinnest of them is the hold of the macro inputs at the fast corner
(+0.094 ns), with a macro clock advance of 0.943 ns at the slow corner and
0.416 ns at the fast corner.

The project's own scripts passed on the grade: scan shift through all nine
chains (5,716 flip-flops), four-state reset on the RTL and the netlist after
510 ns of reset, the loop delay, the utilization check (47.9%, held to
48 +- 0.5%), the floorplan check (held to at most 48.5%) and the clock
report at both corners. ``groute-overflow`` fails and stands in
``signoff/pending``. After the grade's files were added, ``make
signoff-metal``, ``make signoff-drop`` and ``make signoff`` passed again,
and release 1.0's rebuild matched its recorded checksums (run 15).

3. Open items
=============

The items that the release leaves open are the following:

* Global routing ends with 1,449 tracks of overflow after the repair on the
  global routes, all on edges with free tracks, with the tightest area at
  101% of what detailed routing can fill. Detailed routing then closes with
  no violation. The own check ``groute-overflow`` fails, and the item stands
  in ``signoff/pending``.
* The equivalence checker could not pair the copied registers or the moved
  logic with release 1.1's RTL, for the grade as a whole and for each change
  alone, in both of its modes for free registers. The crossbar change is
  proved by a property check against release 1.1's crossbar from an
  all-zero start (``make fast-crossbar-proof``, run 14), and the SISO change
  by induction after the release (section 4). Neither the crossbar from
  another start nor the whole top in one proof is proved.
* The placed stage, with ideal clocks and before any repair, read -0.40 ns
  on the fitted wire estimates, not within 0.1 ns of closing (run 13). The
  grade closes through the repair after the clock trees (+0.401 ns), the
  repair on the global routes (+0.108 ns) and the ECO stage.
* The held count needs 65,535 failing frames, which the top-level testbench
  cannot reach. It is simulated only in the unit testbench of the register
  ring on release 1.1's RTL, whose register ring the grade takes unchanged,
  and on the grade's netlists it is covered by sign-off's equivalence
  checks.
* The kit's density rules were not run on release 1.2, because the chip
  adds the metal fill. Its extra DRC rules, which every sign-off run of this
  size leaves out, ran after the release on release 1.2's GDS in a run of
  their own (run 16, commit 328c1de): 862 rules, no marker, 47 minutes.
* The transmitter's encoder must use the Hamming position order of the
  specification (section 1.1), which has not been confirmed.
* Sign-off holds the static drop to the whole 3%, while the block's share is
  1%. The grade lies under 0.14% on both rails.
* The other known weaknesses of release 1.0 stay (release notes of release
  1.0, section 4): the mutants that no port check can catch (each now
  caught or proved unobservable, section 4), the gaps of
  the testbench, the assumed TopMetal2 grid of the chip and power from a
  workload run without cell delays.

4. Checks after the release
===========================

The checks below were run on release 1.2 before the chip's tape-out. None
of them found a fault, so its RTL, constraints, layout and views are
unchanged.

* The kit's extra DRC rules on release 1.2's GDS: 862 rules, no marker, in
  47 minutes (run 16).
* The SISO change proved equal to release 1.1's SISO and extrinsic update
  by induction, with the invariant that the grade's 80-bit output register
  holds the scaled extrinsic and decision formed from release 1.1's 224-bit
  register and that every other register is equal (``make
  fast-siso-proof``, run 17). The earlier PDR failure came from the
  harness: free inputs broke the SISO's own assertion that the two paths
  never finish in the same cycle. The proof fails on a wrong rounding of
  the scaling and on an inverted decision. With the crossbar's proof (run
  14), the unchanged files and the changed wiring between the two units,
  it covers the grade against release 1.1 at the level of the units, from
  the all-zero start.
* The testbench's reset sweeps now reach every ``clk`` and ``ring_clk``
  cycle of a transfer at 8.00 ns, for a core reset, a ring reset and both
  together (125 of 125 and 20 of 20, where a ring reset alone in a CLEAR
  can reach 34 of the ``clk`` cycles), against 47 of 53 before (run 18).
  A least-lag check of the counter copies catches mutant 109. The grade's
  function sign-off covers 583 of 583 lines and 183 of 184 branches and
  catches 29 of 30 and 18 of 20 mutants.
* The three survivors are proved unobservable at the ports by property
  checks from the all-zero start: 15 at the register ring, 91 at the
  component SISO and 93 at the sequencer and input buffer (run 19).
* ``make signoff-fast`` from a clean checkout of 5c03618 with the new
  testbench: SIGNOFF PASS with the lock and record checks passed, the
  routed DEF equal to run 14's and run 14's figures (setup +0.124 ns, hold
  +0.079 ns, 115.5 mW), in 39 minutes on a shared machine (run 20).
