.. ===========================================================================
.. release_notes_2_0.rst
.. Release 2.0 of the SUNDRESS-TPD block
.. ===========================================================================

==============================
SUNDRESS-TPD Release 2.0
==============================

Release 2.0 is the square derivative of SUNDRESS-TPD
(``sundress_tpd_square``, IDENT 0x7D04), for chips that give the block a
square slot of the same area as release 1.4's. Its function and RTL are
release 1.4's. ``design_square.json`` lists the counter revision's files as
a whole, and everything at the ports and registers is release 1.4's cycle
for cycle, with a pair period of 6,281 cycles and a latency of 6,291 cycles.
Both parts read IDENT 0x7D04, because they never share a chip and their
registers behave alike.

The block is laid out anew by release 1.3's low-power flow in a square die
of 1,719.84 by 1,723.68 um, whose core is derived from the 48% start
utilization. Every mask, the pin positions and the supply straps are new,
while the pin edges and the order along each edge stay. Release 1.4 stays
the part for the chip with the rectangular slot, and releases 1.0 to 1.4 and
the base revision stay buildable and signed off as they were.

1. Contents
===========

The release contains the items given in the table below, in addition to
those of the earlier releases (their release notes).

==========================  ==================================================
Item                        Where
==========================  ==================================================
Design file                 ``design_square.json``, release 1.4's files and
                            bench (``make square-design-check``)
Floorplan and grid          ``flow/square_floorplan.tcl``,
                            ``flow/square_pdn.tcl``
Layout settings             ``flow/square_settings.tcl``, on release 1.3's
                            ``flow/lowpower_settings.tcl``
Constraints                 release 1.4's (``constraints/lowpower/``)
Feed points                 ``signoff/power_sources_square.toml``
Floorplan check             ``scripts/check_square_floorplan.py`` (``make
                            REVISION=square check-floorplan``,
                            ``square-floorplan-bad``)
Candidate floorplans        ``make square-candidates``
                            (``scripts/square_candidates.py``, run 32)
CI                          ``scripts/ci_square.sh``, the flow through
                            placement with its checks
Sign-off configuration      ``signoff/sundress_tpd_square.toml``
==========================  ==================================================

``make REVISION=square handoff`` writes the hand-off views into
``build/handoff_square``. The integration notes (section 14) give the
footprint, pins and supplies for the chip, and the specification (section
15) gives the outline, floorplan, windows, grid and clock.

2. Sign-off
===========

The derivative gave SIGNOFF PASS in a whole sign-off run with ``--record``
and again with ``--release`` (run 33), on the layout built from commit
7de5556. Its figures against release 1.4's are given in the table below.

====================================  ========================  ========================
Figure                                Release 2.0 (run 33)      Release 1.4 (run 29)
====================================  ========================  ========================
Setup slack, worst                    +0.514 ns (func, slow)    +0.290 ns
Hold slack, worst                     +0.067 ns (func, fast)    +0.053 ns
Pair period and latency               6,281 and 6,291 cycles    6,281 and 6,291 cycles
Power, workload, sign-off             90.92 mW                  92.87 mW
Power, macro strobes counted          101.06 mW                 103.01 mW
Static IR drop, worst                 2.08 mV (0.17%)           1.88 mV (0.16%)
``clk`` mean arrival, slow corner     2.20 ns                   2.05 ns
Skew of the port registers            0.19 ns                   0.55 ns
Scan flip-flops                       5,922                     5,922
Cell area                             732,321 um2               744,619 um2
Wire length                           2.71 m                    3.25 m
Global-route overflow                 114 tracks                842 tracks
Router violations                     0                         0
Mutants caught, all and control       93.3%, 85%                96.7%, 85%
====================================  ========================  ========================

The project's own scripts passed on the derivative: the floorplan check with
its bad copies, the clock report, scan shift through all nine chains (721
flip-flops on each ``clk`` chain, 154 on ``ring_clk``), four-state reset,
the loop delay (15 and 11 cycles), the utilization and the corrected power
with its bad copy. ``make REVISION=square equiv`` found the placed netlist
equivalent. ``groute-overflow`` fails and stands in ``signoff/pending``, as
for every level. The power recovery stage removed 221 buffers and routed
217 nets again. The hand-off check passed on all 158 ports and the three
timing views. The workload's pair period, latency and spread equal release
1.4's recorded figures (``square-workload-equal``, with a bad copy one cycle
off that fails). The kit's extra DRC rules ran on the GDS in a run of their
own and found no marker in 862 rules (run 33).

3. Open items
=============

The items that the release leaves open are the following:

* Global routing leaves 114 tracks of overflow, the tightest area at 101%,
  open as for every level. Detailed routing ends with no violation.
* In sign-off's RTL check, 94 of the 21,341 compare points, the count bits
  of CORRECTED_BITS among them, rest on 20,000 random cycles, as in release
  1.4.
* The mutants that survive the top-level testbench (15, 29, 91, 96 and 102)
  are release 1.4's, and the mutant proofs and the register ring's unit
  testbench catch them.
* The kit's density rules are left to the chip, as for the other releases.
* The other known weaknesses of release 1.4 and the earlier releases stay
  (their release notes).
