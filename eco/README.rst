.. ===========================================================================
.. README.rst
.. Final revision of SUNDRESS-TPD as a patch
.. ===========================================================================

==============================
SUNDRESS-TPD Final Revision
==============================

The final revision adds the quality check of the specification (section 10)
to the base RTL. Pass 12 checks the syndrome of every x row and the parity of
every y row of each frame's decisions, sets bit 25 of the frame's last output
beat when any of them is not zero, and counts corrected bits and uncorrected
frames for the register ring. The base RTL in ``rtl/`` is not changed. The
revision is the patch ``eco/drop.patch``, which make applies to a copy in
``build/drop/rtl``.

1. Changes by unit
==================

The patch changes the units given in the table below. The pair period
(6,281 cycles) and the pair latency (6,291 cycles) are unchanged, because the
flag is registered with the beat's decisions in the existing output stage.

=====================  ======================================================
Unit                   Change
=====================  ======================================================
Component SISO         The sign bits of the 16 channel LLRs (ch < 0) are
                       registered with the a-priori values and carried down
                       the parity path to the output register, 64 flops. The
                       Hamming path is unchanged, since pass 12 is a z pass.
Extrinsic update       Running x syndromes (two entries of 16 x 5 bits), y
                       parities (32 entries of 16 bits) and a failed bit per
                       frame, kept in shift registers behind one clock gate
                       that is enabled on last-pass beats. The head of each
                       shift belongs to the beat in hand, and row 0 of a frame
                       restarts every sum, so the shifts take no reset. Bit 25
                       of the beat, a failed-frame pulse and the 16 bits of
                       decisions that differ from the channel's hard
                       decisions are registered with the beat.
Register ring          CORRECTED_BITS (0x10) and FAILED_FRAMES (0x11) count
                       in the core domain and are cleared by CLEAR and by a
                       core reset like PAIR_COUNT. The held snapshot of the
                       core-to-ring handshake grows from 32 to 64 bits, and
                       the ring side keeps two more copies. IDENT reads
                       0x7D02.
Top level              Wiring of the channel signs, the differing bits and
                       the failed-frame pulse.
=====================  ======================================================

The new paths have ample slack. Timed without wires at the slow corner, the
flag into ``hd_out_data[25]`` has 4.76 ns of slack, the syndrome and parity
shifts 5.0 ns or more and the corrected-bit counter 3.15 ns.

2. Make targets
===============

The targets of ``eco/eco.mk`` are given in the table below. The file is
included by the top Makefile and can also be run alone with
``make -f eco/eco.mk``.

==================  ==========================================================
Target              Result
==================  ==========================================================
``drop-rtl``        Copies ``rtl/`` to ``build/drop/rtl`` and applies the
                    patch. A hash of the patch and the base RTL decides
                    whether it reruns.
``drop-synth``      Synthesizes the copy with the base revision's script and
                    constraints into ``build/drop/synth/sundress_tpd.v``, and
                    writes ``build/drop/unit_cells.rst``.
``drop-area``       Prints the cells and area per unit of both revisions,
                    their growth, and the area at the start of placement.
``drop-smoke``      Builds and runs the smoke test in Verilator.
``drop-smoke-bad``  Runs the smoke test against the base revision's beats,
                    which must fail.
==================  ==========================================================

The area at the start of placement counts every flop as its scan twin, with
the cell sizes of the LEF and the flop list of the floorplan stage. For the
base netlist it gives 593,782 um2, the figure of the floorplan's outline
report.

3. Area
=======

The cells and the Liberty area per unit are given in the table below, from
the synthesis of ``drop-synth`` against the base revision's netlist.

======================  ======  ==========  ======  ==========  ======
Unit                    Base    Base (um2)  Drop    Drop (um2)  Growth
======================  ======  ==========  ======  ==========  ======
Input buffer               404       9,077     396       9,032   -0.5%
Cube store               2,670      46,025   2,661      46,130    0.2%
Access crossbar          3,428      52,728   3,468      53,476    1.4%
Component SISO          27,903     379,506  26,706     375,903   -0.9%
Extrinsic update         1,415      21,012   2,435      58,110  176.6%
Sequencer                   83       1,441      81       1,442    0.1%
Register ring              547      11,107   1,028      19,811   78.4%
Top level                  151       1,372     162       1,689   23.1%
Total                   36,601     522,267  36,937     565,592    8.3%
======================  ======  ==========  ======  ==========  ======

The registers grow from 4,913 to 5,764. The 691 flops of the frame check and
its outputs take most of the added area. The SISO gains only 64 flops in the
RTL, yet its cell count differs by about 1,300 between the two syntheses of
the drop below (26,706 and 28,004), so a change of that size in the SISO is
not a result of the patch.

The area at the start of placement, scan flops included, is given in the
table below. The utilization is taken in the provisional outline of the
specification (section 9.4), a core of 2,133.12 um by 1,334.34 um.

==============================  ==========  ==========  ======
Figure                          Base        Drop        Growth
==============================  ==========  ==========  ======
Start of placement (um2)           593,782     649,454    9.4%
Utilization in the outline           44.3%       48.5%
==============================  ==========  ==========  ======

The drop's area is above the 8% growth that the provisional outline assumed,
so the drop starts at 48.5% rather than 48%. The outline is frozen from the
drop's measured area, as the specification states.

The ring-side copies of the two new counters are not yet named in the
crossing constraints, so their loads from the held snapshot are timed as
ordinary ``clk`` to ``ring_clk`` paths and miss by 0.84 ns. With the copies
added to the crossing bound in a local copy of the constraints, the same RTL
synthesized to 38,334 cells and 570,840 um2 (9.3%), 654,712 um2 at the start
of placement (10.3%, 48.9% in the outline), and ``clk`` met by the estimate
of the layout.

4. Expected results
===================

``python3 model/sundress_drop.py --output build/drop`` decodes the pairs of
``tests/cases/pairs_in.hex`` with the reference model and writes
``pairs_out_drop.hex`` (the beats with bit 25) and ``pairs_counts.hex`` (per
pair, corrected bits and then uncorrected frames). It stops if the beats with
bit 25 cleared differ from ``pairs_out.hex``. The results per pair are given
in the table below, the same for both frames of a pair unless two figures are
shown.

====  ==========  ===========  ==============
Pair  Kind        Uncorrected  Corrected bits
====  ==========  ===========  ==============
0     zero        no           0, 0
1     awgn 4 dB   no           174, 164
2     awgn 3.5 dB no           227, 217
3     awgn 3 dB   no           245, 262
4     awgn 2 dB   yes          351, 346
5     saturated   no           24, 24
6     erased      no           211, 214
7     uncoded     yes          451, 440
8     strong      yes          162, 166
====  ==========  ===========  ==============

Pair 7 carries random LLRs and no codeword, so its decisions fail the check.
Pair 8 leaves 52 and 92 wrong decisions, and the check finds both frames.
Where a frame decodes to its codeword, the corrected bits equal its channel
errors.

5. Smoke test
=============

The smoke test ``eco/drop_smoke_tb.sv`` is a small testbench of its own. The
top-level testbench checks IDENT, the two reserved addresses and the header
of every expected beat against the base revision, so it cannot run on the
drop without changes in several places, and the smoke test checks only what
the drop adds. It drives all nine pairs back to back and then checks:

* every output beat against ``pairs_out_drop.hex``, with the period and the
  latency of every pair (6,281 and 6,291 cycles),
* IDENT (0x7D02), and CORRECTED_BITS and FAILED_FRAMES at 0 after reset,
* PAIR_COUNT, CORRECTED_BITS and FAILED_FRAMES after the nine pairs
  (0x0009, 0x0E5E and 0x0006),
* both counters at 0 after CLEAR, and pair 4 alone after that (0x02B9 and
  0x0002).

The runs are given in the table below.

==============================================  ===========================================
Run                                             Result
==============================================  ===========================================
``make -f eco/eco.mk drop-smoke``               SMOKE PASS, 10 pairs, latency 6,291, period
                                                6,281
Base beats (``drop-smoke-bad``)                 SMOKE FAIL at pair 4, beat 510: bit 25 set
                                                where the base expects 0
FAILED_FRAMES of pair 7 lowered by one in a     SMOKE FAIL: FAILED_FRAMES read 0006,
copy of ``pairs_counts.hex``                    expected 0005
==============================================  ===========================================

6. Not done
===========

The following was not run on the drop: the top-level testbench, the
four-state simulation, equivalence, the scan swap, placement and any sign-off
check. The crossing constraints still lack the two new counter copies
(section 3).
