.. ===========================================================================
.. 28_counter_verification.rst
.. Counter revision's function, unit tests and proofs
.. ===========================================================================

==========================================================
Run 28: Counter Revision's Function, Unit Tests and Proofs
==========================================================

1. What was run
===============

The counter revision's RTL (``counter/rtl/`` on release 1.3's copy, commit
f30b7c4 and later) was checked in four ways, each with bad copies that must
fail:

* sign-off's function groups (lock, design, bench, coverage, mutants,
  gatesim) on the revision and, with the top-level testbench's new define,
  on the five earlier levels;
* the register ring's unit testbench of the counter cases (``make
  ring-counter``) and its twelve bad copies (``make ring-counter-bad``);
* the proof of the revision against release 1.3 at every port and register
  outside the counter's path (``make counter-proofs``) and its eight bad
  copies with the run without the saturation assumption (``make
  counter-proofs-bad``);
* the mutants that survive the top-level testbench in the counter's path,
  applied to copies of the RTL and run through the unit testbench.

The first RTL computed the 32-bit sum in one adder. Placed as new cells on
the routed layout, its ripple through 16 bits and a saturating mux missed
setup by 5.2 ns on placement estimates, where release 1.3's own 16-bit sum
closed with +0.85 ns. The high half now takes the low half's carry, formed
from bits 4:0 of the sum since a beat adds at most 16, and a hold flag reads
bits 15:0 as 0xFFFF once the count has passed the top. Bits 15:0 of the
count and their logic are then release 1.3's, and the proof pairs them with
no assumption.

2. Results
==========

The function groups passed on every level. The revision's figures are
given in the table below (the sign-off of run 29).

=================================  ===============================================
Figure                             Counter revision
=================================  ===============================================
Testbench runs                     12 of 12 pass, IDENT 0x7D04, 0x12 requested in
                                   ``registers``; pair period 6,281, latency 6,291
Lines, branches                    99.17% (600 of 605), 97.89% (186 of 190)
Mutants caught, all and control    96.7% (29 of 30), 85% (17 of 20); bars 85
                                   and 70
Gate-level runs                    24 of 24
=================================  ===============================================

The uncovered lines and branches are the carry into bits 31:16 and the
setting of the hold, which no top-level run reaches. The control survivors
in the counter's path are caught by the unit testbench, as given in the
table below; survivors 15 (a synchronizer's first stage never reset) and 91
(the Hamming SISO's path enable) are those of every level (run 19).

========  ===============================================  ============================
Mutant    Change                                           Caught by ``ring-counter``
========  ===============================================  ============================
96        carry into bit 16 stuck at 0                     4 cases, ``carry`` first
102       hold taken at every carry                        ``carry``, ``read_across_carry``
========  ===============================================  ============================

The unit testbench ran its eleven cases in 1.6 s, and each of its twelve
bad copies failed at least one case: CORRECTED_BITS_HI stuck at 0, a count
that wraps, the low half not held, the latch loaded on reads alone or on
the refreshed copy, the latch kept through a ring reset, a CLEAR that drops
its cycle's corrections, 0x12 reading the live copy, a hold that survives a
CLEAR, a latch never loaded, a copy loaded on every edge, and IDENT 0x7D03.

The proof paired 238 register bits of release 1.3's ring and proved 279 of
279 signal-bit pairs by induction at depth 1 (0.8 s). The other fourteen
units are the same files byte for byte. Without the assumption that the
count stays below saturation, the revision's own RTL fails on exactly the
16 bits 47:32 of the held snapshot, which read 0xFFFF when held, and proves
the other 263 pairs.

::

  counter_proof: ring: Of those cells 279 are proven and 0 are unproven, induction depth 1 (1 s)
  counter-proofs: the revision equals release 1.3 outside the counter's path

Every bad copy of the proof failed on its named signal:

========  ===========================================  =========================================
Copy      Edit                                         Failure seen
========  ===========================================  =========================================
forward   another node's packet at 0x12 forwarded      ``ring_out_compared[0]``
          with bit 0 inverted
failed    0x11 answered with the latch ORed in         ``ring_out_compared[15:0]``
high      0x10 answered from bits 31:16                ``ring_out_compared[15:0]``
hold      bits 15:0 read as 0xFFFF once the high       ``snapshot_held_low`` (16 pairs)
          half is full, before the hold
pair      PAIR_COUNT copy from snapshot bits 79:64     ``pair_count_copy``
clear     CLEAR raised without the acknowledge         ``clear_request``, ``clear_pending``
rename    SCRATCH renamed                              no partner, no induction run
unit      a space added to ``sequencer.sv``            ``sequencer.sv differs``
========  ===========================================  =========================================

3. Not checked
==============

The count above 0xFFFF, the hold and CORRECTED_BITS_HI are outside the
proof and rest on the unit testbench. The latch resetting to a non-zero
value passes the top-level testbench, whose ring reset is low from time 0
with no edge on it, and is caught by the unit testbench. The copy reading 0
after a ring reset until the next refresh is not tested.
