.. ===========================================================================
.. README.rst
.. Final revision of SUNDRESS-TPD
.. ===========================================================================

==============================
SUNDRESS-TPD Final Revision
==============================

The final revision adds the quality check of the specification (section 10)
to the base RTL. Pass 12 checks the syndrome of every x row and the parity of
every y row of each frame's decisions, sets bit 25 of the frame's last output
beat when any of them is not zero, and counts corrected bits and uncorrected
frames for the register ring. Its seven changed units stand whole in
``rtl/drop``, and ``design_drop.json`` lists them with the unchanged units of
``rtl/``. The base revision builds from ``design.json`` and ``rtl/`` alone.

1. Changes by unit
==================

The changed units are given in the table below. The pair period (6,281
cycles) and the pair latency (6,291 cycles) are unchanged, because the flag is
registered with the beat's decisions in the existing output stage.

=====================  ======================================================
Unit                   Change
=====================  ======================================================
Component SISO         The sign bits of the 16 channel LLRs (ch < 0) are
                       registered with the a-priori values and carried down
                       the parity path to the output register, 64 flops. The
                       Hamming path is unchanged, since pass 12 is a z pass.
Parity SISO            Carries the channel signs with its rows.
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

The two new ring-side copies (``corrected_bits_copy`` and
``failed_frames_copy``) are bounded like the other copies by the crossing
constraints, which name every ``*_copy*`` register, and the final revision's
sign-off configuration lists them under the qualified crossing of the held
snapshot.

2. Patch
========

The difference to the base revision is also kept as ``eco/drop.patch``,
written by ``make drop-patch`` from ``rtl/`` and ``rtl/drop``. Make applies
it to a copy of the base RTL in ``build/drop/rtl`` for the smoke test, and
``make drop-patch-check`` (in CI) fails when the committed patch or the
patched copy differs from ``rtl/drop``.

3. Make targets
===============

The final revision is built by the same flow as the base revision with
``REVISION=drop``: ``make REVISION=drop gds`` lays it out in
``build/flow_drop`` from the base revision's floorplan, and
``make signoff-drop`` rebuilds it through the ECO stage and signs it off with
``signoff/sundress_tpd_drop.toml``. The targets of ``eco/eco.mk`` are given in
the table below.

====================  ========================================================
Target                Result
====================  ========================================================
``drop-patch``        Writes ``eco/drop.patch`` from ``rtl/`` and
                      ``rtl/drop``.
``drop-patch-check``  Holds the committed patch and the patched copy equal to
                      ``rtl/drop``.
``drop-rtl``          Copies ``rtl/`` to ``build/drop/rtl`` and applies the
                      patch.
``drop-synth``        Synthesizes the patched copy into
                      ``build/drop/synth/sundress_tpd.v``.
``drop-area``         Prints the cells and area per unit of both revisions,
                      their growth, and the area at the start of placement.
``drop-smoke``        Builds and runs the smoke test in Verilator.
``drop-smoke-bad``    Runs the smoke test against the base revision's beats,
                      which must fail.
====================  ========================================================

4. Area
=======

The cells and the Liberty area per unit are given in the table below, from
``make drop-area`` (synthesis of both revisions with the same script and
constraints).

======================  ======  ==========  ======  ==========  ======
Unit                    Base    Base (um2)  Drop    Drop (um2)  Growth
======================  ======  ==========  ======  ==========  ======
Input buffer               404       9,077     403       9,072   -0.1%
Cube store               2,670      46,025   2,698      45,935   -0.2%
Access crossbar          3,428      52,728   3,462      52,880    0.3%
Component SISO          27,903     379,506  28,004     382,711    0.8%
Extrinsic update         1,415      21,012   2,557      58,675  179.2%
Sequencer                   83       1,441      79       1,410   -2.1%
Register ring              547      11,107   1,006      18,992   71.0%
Top level                  151       1,372     125       1,165  -15.1%
Total                   36,601     522,267  38,334     570,840    9.3%
======================  ======  ==========  ======  ==========  ======

The registers grow from 4,913 to 5,764. At the start of placement, scan flops
included, the base revision takes 593,782 um2 (43.6% of the frozen core) and
the final revision 654,712 um2 (48.1%). The outline was frozen from the final
revision's figure, as the specification states.

5. Expected results
===================

``python3 model/sundress_drop.py --bench`` decodes the pairs of
``tests/cases/pairs_in.hex`` with the reference model and writes the final
revision's expected beats and counts into ``tests/cases`` for the top-level
testbench (``tests/cases/README.rst``). Without ``--bench`` it writes
``pairs_out_drop.hex`` and ``pairs_counts.hex`` into a folder of the smoke
test. It stops if the beats with bit 25 cleared differ from
``pairs_out.hex``. The results per pair are given in the table below, the
same for both frames of a pair unless two figures are shown.

====  ===========  ===========  ==============
Pair  Kind         Uncorrected  Corrected bits
====  ===========  ===========  ==============
0     zero         no           0, 0
1     awgn 4 dB    no           174, 164
2     awgn 3.5 dB  no           227, 217
3     awgn 3 dB    no           245, 262
4     awgn 2 dB    yes          351, 346
5     saturated    no           24, 24
6     erased       no           211, 214
7     uncoded      yes          451, 440
8     strong       yes          162, 166
====  ===========  ===========  ==============

Pair 7 carries random LLRs and no codeword, so its decisions fail the check.
Pair 8 leaves 52 and 92 wrong decisions, and the check finds both frames.
Where a frame decodes to its codeword, the corrected bits equal its channel
errors.

6. Verification
===============

The top-level testbench runs all twelve of its runs on both revisions, the
final one with the define ``SUNDRESS_FINAL`` (``tb/README.rst``). It checks
bit 25 on every beat, CORRECTED_BITS and FAILED_FRAMES wherever the counters
are read, and IDENT 0x7D02, and it is the bench of the final revision's
sign-off. The smoke test ``eco/drop_smoke_tb.sv`` stays as a quick test of
what the final revision adds: all nine pairs back to back, IDENT, the two
counters after reset, after the nine pairs (0x0009, 0x0E5E and 0x0006) and
after CLEAR. Its runs are given in the table below.

==============================================  ===========================================
Run                                             Result
==============================================  ===========================================
``make drop-smoke``                             SMOKE PASS, 10 pairs, latency 6,291, period
                                                6,281
Base beats (``drop-smoke-bad``)                 SMOKE FAIL at pair 4, beat 510: bit 25 set
                                                where the base expects 0
FAILED_FRAMES of pair 7 lowered by one in a     SMOKE FAIL: FAILED_FRAMES read 0006,
copy of ``pairs_counts.hex``                    expected 0005
==============================================  ===========================================

The layout of the final revision, its sign-off and the project's own checks
on it are recorded in ``runs/``.
