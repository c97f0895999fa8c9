.. ===========================================================================
.. release_notes_3_0.rst
.. Release 3.0 of the SUNDRESS-TPD block
.. ===========================================================================

==============================
SUNDRESS-TPD Release 3.0
==============================

Release 3.0 is the compact derivative of SUNDRESS-TPD
(``sundress_tpd_compact``, IDENT 0x7D04), for chips that are short of area.
It is release 1.4's RTL with a new input buffer, whose two frame RAMs are
single-port 256 x 64 macros holding two beats a word in place of release
1.4's two-port 512 x 32 ones. Pass 1 reads each frame RAM every other
cycle and the input writes a beat pair in the cycles between, so everything
at the ports and registers is release 1.4's cycle for cycle, ``llr_in_ready``
included, with a pair period of 6,281 cycles and a latency of 6,291 cycles.
Both parts read IDENT 0x7D04. Software sees no difference between them, so
it has no need to tell them apart.

The block is laid out anew by release 1.3's low-power flow in a die of
2,163.36 by 1,319.22 um, as wide as release 1.4's and with a height derived
from the 48% start utilization. The die takes 3.06% less area than release
1.4's. Every mask is new. The pin edges, the order along each edge and the
positions of the north, south and east pins along their edges stay, and the
west pins stand 124.74 um lower. Release 1.4 stays the part for the chip
with the released slot, and releases 1.0 to 2.0 and the base revision stay
buildable and signed off as they were.

1. Contents
===========

The release contains the items given in the table below, in addition to
those of the earlier releases (their release notes).

==========================  ==================================================
Item                        Where
==========================  ==================================================
RTL                         ``compact/rtl/input_buffer.sv`` and
                            ``compact/rtl/sram_1p_256x64.sv`` on a copy of
                            release 1.4's (``make REVISION=compact
                            compact-rtl``)
Design file                 ``design_compact.json``, release 1.4's files with
                            the new wrapper and release 1.4's bench (``make
                            REVISION=compact compact-design-check``)
Floorplan and grid          ``flow/compact_floorplan.tcl``,
                            ``flow/compact_pdn.tcl``
Layout settings             ``flow/compact_settings.tcl``, on release 1.3's
                            ``flow/lowpower_settings.tcl``, and the frame
                            RAMs' clock advance in ``flow/cts.tcl``
Constraints                 release 1.4's (``constraints/lowpower/``)
Feed points                 ``signoff/power_sources_compact.toml``
Floorplan check             ``scripts/check_compact_floorplan.py`` (``make
                            REVISION=compact check-floorplan``,
                            ``compact-floorplan-bad``)
Candidate floorplans        ``make REVISION=compact compact-candidates-table``
                            (``scripts/compact_candidates.py``, run 35)
Lockstep and unit tests     ``tests/lockstep/``, ``compact/tests.mk``
                            (``compact-lockstep``, ``compact-unit`` and their
                            bad copies, ``compact-assert-bad``,
                            ``compact-coverage``)
Frame RAM energy            ``compact/power.mk`` (``compact-frame-energy``,
                            ``power-corrected-sample-1p``,
                            ``power-corrected-bad-1p``)
CI                          ``scripts/ci_compact.sh``, the flow through
                            placement with its checks
Sign-off configuration      ``signoff/sundress_tpd_compact.toml``
==========================  ==================================================

``make REVISION=compact handoff`` writes the hand-off views into
``build/handoff_compact``. The integration notes (section 15) give the
footprint, pins and supplies for the chip, and the specification (section
16) gives the frame RAMs and their schedule, the outline, floorplan, pins,
grid and clock.

2. Sign-off
===========

The derivative gave SIGNOFF PASS with ``--record`` and with ``--release``
(run 38). Its figures against release 1.4's are given in the table below.

====================================  ========================  ========================
Figure                                Release 3.0 (run 38)      Release 1.4 (run 29)
====================================  ========================  ========================
Setup slack, worst                    +0.249 ns (func, slow)    +0.290 ns
Hold slack, worst                     +0.020 ns (func, fast)    +0.053 ns
Pair period and latency               6,281 and 6,291 cycles    6,281 and 6,291 cycles
Power, workload, sign-off             92.21 mW                  92.87 mW
Power, macros counted edge by edge    101.99 mW                 103.01 mW
Static IR drop, worst                 2.13 mV (0.177%)          1.88 mV (0.16%)
Die                                   2,853,948 um2             2,943,900 um2
Wire length                           3.08 m                    3.25 m
DRC and LVS                           clean                     clean
Mutants caught, all and control       93.3%, 80%                96.7%, 85%
====================================  ========================  ========================

The function was checked against release 1.4 beside the locked testbench.
A lockstep simulation of both RTLs passed 21 runs of 653,715 ``clk`` cycles
and 69 pairs with every port equal, and caught five bad copies of the input
buffer. The assertion ``read_and_write`` failed 40 times on a bad copy in
the line-rate run. The input buffer's unit test passed on release 1.4's
unit and the derivative's, caught six bad copies and reached the 29
reachable branch arms. The frame RAMs take 57.89 nJ a pair against release
1.4's 80.21 nJ, 1.088 mW against 1.508 mW with pairs back to back. The
layout of run 38 holds 45,777 cells, with 38 delay cells on the frame
RAMs' data inputs.

The floorplan check found the north and east pins of run 36's layout
centred on the die's edge, half outside it, and the floorplan was fixed
before run 37 to place them inside.

3. Open items
=============

The items that the release leaves open are the following:

* Global routing leaves overflow, 316 tracks at the chosen floorplan in
  run 35, open as for every level. Detailed routing ends with no violation.
* Mutants 16 and 105, in the derivative's input buffer, change no port and
  survive the locked testbench. The unit test's pin checks catch both. The
  other survivors (15, 91, 96 and 102) are release 1.4's.
* The kit's density rules are left to the chip, as for the other releases.
  Its extra DRC rules passed on the derivative's GDS without fill (run 38).
* The other known weaknesses of release 1.4 and the earlier releases stay
  (their release notes).
