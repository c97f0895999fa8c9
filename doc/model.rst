.. ===========================================================================
.. model.rst
.. Reference model, test pairs and model decoding results
.. ===========================================================================

===============================
SUNDRESS-TPD Reference Model
===============================

The reference model is a bit-exact Python description of the decoder as the
specification defines it in sections 1 to 3. It takes a pair of 16 x 16 x 16
channel LLR cubes and gives the 8,192 hard decisions that the block sends in
pass 12. It also contains the encoder, an AWGN channel with a 4-bit
quantizer, and the beat formats of the input and output ports. The testbench
compares every output beat of the block with the model through the generated
pairs in ``tests/cases``. A separate counter model gives the ring counters
and IDENT of the base, final and metal revisions cycle by cycle.

All figures in this document are model results. No RTL or netlist was run to
obtain them.

1. Files
========

The files of the model are given in the table below. They need Python 3 and
NumPy only.

=============================  ================================================
File                           Contents
=============================  ================================================
``model/sundress_model.py``    encoder, channel, quantizer, row SISOs, decoder,
                               beat formats
``model/sundress_drop.py``     frame check and counts of the final revision,
                               writes its expected beats and counts
``model/sundress_metal.py``    core counters and IDENT of every revision
``model/sundress_counter.py``  the counter revision's 32-bit held count,
                               CORRECTED_BITS_HI latch and IDENT 0x7D04
``model/test_model.py``        self-test, run with ``python3 model/test_model.py``
                               or pytest
``model/make_cases.py``        writes the test pairs in ``tests/cases``
``model/measure.py``           prints the results table of section 5
=============================  ================================================

2. Decoder
==========

2.1 Row functions
-----------------

The row functions work on one row of 16 a-priori values (lambda, -22 to +21)
and return lists of 16 integers. They are given in the table below, and the
functions ending in ``_rows`` do the same on an array of many rows.

=========================  ==================================================
Function                   Result
=========================  ==================================================
``hamming_siso(lam)``      raw extrinsic e(i) of an x row, -66 to +66
``parity_siso(lam)``       raw extrinsic e(i) of a y or z row, -22 to +22
``scale_extrinsic(e)``     stored extrinsic, 3/4 of e with rounded magnitude,
                           -7 to +7
=========================  ==================================================

The Hamming SISO runs forward and backward metrics over the eight states
(q, L) of the trellis, with branch class metrics taken as the cheaper of the
two complementary patterns of each class. For every bit and bit value it then
takes the least cost over all patterns of the section that set that value.
The parity SISO takes the product of the other hard decisions and the
smaller of the two least magnitudes. A value of 0 is decided as bit 0 in both.

2.2 Passes
----------

Cubes are indexed [frame][z][y][x]. Each pass forms lambda from the channel
value and the latest stored extrinsics of the two other axes, runs the SISO
of its axis on every row of both frames, and stores the scaled result in the
field of its own axis. All extrinsics are zero before pass 1. Pass 12 (z)
stores nothing and decides 1 where lambda plus the raw z extrinsic is
negative. The order of rows inside a pass does not change the result,
because a pass never reads the field that it writes.

``decode(channel, trace)`` appends the stored extrinsics after each of
passes 1 to 11 to the list ``trace`` when one is given, which can be used to
locate the first pass at which the RTL differs.

3. Channel and quantizer
========================

The channel is BPSK with bit 0 sent as +1 and bit 1 as -1, plus white
Gaussian noise of variance 1 / (2 R Eb/N0) with the code rate
R = 2,475 / 4,096. The quantizer multiplies the received value r by 4 and
rounds it to the nearest integer, halves upward, then clips it to the 4-bit
range:

  ch = min(7, max(-8, floor(4 r + 0.5)))

One step is therefore a quarter of the signal amplitude, a noiseless bit 0
gives +4 and a noiseless bit 1 gives -4, and values beyond 2 in magnitude
saturate. The gain is fixed and does not follow the noise level. A gain of
4 was chosen because it is a plain shift; gains of 3, 5 and 6 gave residual
error rates of the same order on 100 frames per point. Channel bit errors
below count every position whose channel LLR decides the wrong bit, with 0
decided as bit 0.

4. Test pairs
=============

``python3 model/make_cases.py`` writes nine pairs, each from its own fixed
seed. The kinds of pair are given in the table below, and ``pairs.txt`` gives
the error counts of every frame.

==========  =========  ====================================================
Pair        Kind       Frames
==========  =========  ====================================================
0           zero       all-zero codeword without noise, every LLR +4
1 to 3      awgn       random codewords at 4.0, 3.5 and 3.0 dB, fully
                       corrected
4           awgn       random codewords at 2.0 dB, about 110 bits left in
                       error in each frame
5           saturated  random codewords at -8 and +7, with 24 positions
                       of each frame at the wrong sign and full magnitude
6           erased     random codewords at -3 and +3, with 12 sign errors and
                       about 10% of the positions set to 0, so ties in the
                       minima and in the hard decisions are exercised
7           uncoded    uniform random LLRs of -8 to +7, not a codeword, so
                       extrinsics saturate widely
8           strong     random codewords at -8 and +7, with 200 positions of
                       each frame at the wrong sign and full magnitude
==========  =========  ====================================================

Channel LLRs of -8 occur in pairs 1 to 5, 7 and 8. Pair 8 is not corrected.
It is there because its x passes have a-priori magnitudes of 16 and more
that still decide a stored extrinsic, which the other pairs seldom have. A
fault in bit 4 of a magnitude therefore changes its decisions.

5. Results on noisy frames
==========================

The table below was printed by ``python3 model/measure.py``, with 100 pairs
(200 frames) of random codewords at each Eb/N0 and the seed 2000 plus the
index of the point. A failed frame has at least one residual bit error.
These are model results.

==========  ======  ===========  ==================  ===================  =============
Eb/N0 (dB)  Frames  Channel BER  Channel bit errors  Residual bit errors  Failed frames
==========  ======  ===========  ==================  ===================  =============
      1.50     200     9.89e-02               80978                47086            200
      2.00     200     8.66e-02               70951                13597            179
      2.25     200     8.01e-02               65579                 3068             97
      2.50     200     7.49e-02               61393                  601             34
      2.75     200     6.87e-02               56258                   65              6
      3.00     200     6.40e-02               52455                   21              2
      3.25     200     5.83e-02               47771                    0              0
      3.50     200     5.37e-02               43961                    0              0
      4.00     200     4.40e-02               36044                    0              0
==========  ======  ===========  ==================  ===================  =============

With four iterations the decoder corrects every frame of the sample from
3.25 dB on, where the channel bit error rate is near 6%. The failures at
2.75 and 3.0 dB leave a few bits each, which suggests small error patterns
that four iterations of scaled min-sum do not resolve. 200 frames a point
cannot show a frame error rate below about 1%.

6. Ring counters
================

``RingCounters(revision)`` holds the core-domain counters of one revision,
with ``revision`` one of ``base``, ``final`` and ``metal``. Each call of
``step()`` is one ``clk`` cycle and takes the events of that cycle, which are
given in the table below.

==================  ==========================================================
Argument            Event in the cycle
==================  ==========================================================
``clear``           the core acts on a CLEAR
``pair_done``       a pair's last decision is sent
``pair_dropped``    a partial pair is dropped
``flips``           decisions of the beat that differ from the channel's hard
                    decision, 0 to 16
``frame_failed``    a frame's last beat carries the uncorrected-frame flag
==================  ==========================================================

Every count wraps mod 65536 except FAILED_FRAMES in the metal revision, which
stops at 0xFFFF. In a clear cycle every counter is loaded with that cycle's
event, so a frame that fails in the cycle of a CLEAR reads 1 afterwards, also
from a held 0xFFFF. ``core_reset()`` sets every count to 0. The base
revision ignores ``flips`` and ``frame_failed``, so its registers 0x10 and
0x11 read 0. ``count_pair(flips, failed)`` steps through one pair from the
two frames' corrected bits and flags, as ``pairs_counts_drop.hex`` gives
them.

``read(address)`` returns IDENT and the four counters as the ring answers
them, and 0 for an unused address. The model leaves out the ring side:
CONTROL and SCRATCH, the handshakes and the lag of the copies, and a ring
reset.

7. Self-test
============

The self-test checks the items given in the table below. Each check was
seen to fail once on a deliberately broken copy of the model, which was not
kept.

======================================  =============================================
Test                                    Check
======================================  =============================================
``test_hamming_siso_brute_force``       400 random rows against the least cost over
                                        all 2,048 codewords of the x row code
``test_parity_siso_brute_force``        200 random rows against all even-weight words
``test_hamming_extrinsic_range``        raw Hamming extrinsics stay within -66 to +66
``test_scale_extrinsic``                scaling examples, both signs
``test_encoder_rows``                   every x, y and z row of encoded cubes is a
                                        codeword
``test_decoder_corrects_pattern``       six errors, two of them adjacent, are
                                        corrected in a weak frame and a saturated one
``test_beat_formats``                   input nibble order and output beat fields
``test_strong_pair_large_magnitudes``   in x passes 4, 7 and 10 of pair 8, at least
                                        10 rows for every x and 1,000 rows in all
                                        change a stored extrinsic when an a-priori
                                        magnitude of 16 or more loses 16
``test_committed_cases``                the committed hex files, read back, match
                                        the model beat for beat
``test_ident_per_revision``             IDENT is 0x7D01, 0x7D02 and 0x7D03
``test_base_has_no_quality_counters``   the base revision reads 0 at 0x10 and 0x11
``test_failed_frames_wraps_or_holds``   from 0xFFFE, five failing frames wrap the
                                        final revision's count to 3 and hold the
                                        metal revision's at 0xFFFF
``test_failed_frames_clear_and_reset``  a CLEAR and a core reset each return a held
                                        count to 0, and counting resumes
``test_failure_in_held_clear_cycle``    a frame failing in the clear cycle of a
                                        count at 0xFFFF reads 1 in the final and
                                        metal revisions
``test_corrected_bits_wraps_in_metal``  CORRECTED_BITS wraps and takes the clear
                                        cycle's bits in the final and metal
                                        revisions
``test_corrected_bits_wrap_interval``   8 pairs of 8,192 corrections, 0.43 ms at
                                        the line rate, bring the count back to its
                                        start and no fewer do
``test_committed_counts_held``          the committed counts of every pair, from
                                        0xFFFD, wrap the final revision's
                                        FAILED_FRAMES, hold the metal revision's
                                        and agree on CORRECTED_BITS
======================================  =============================================
