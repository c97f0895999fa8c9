.. ===========================================================================
.. 23_lowpower_proofs.rst
.. Low-power revision against release 1.1: proofs and checks
.. ===========================================================================

============================================================
Run 23: Low-Power Revision Against Release 1.1, Proofs and Checks
============================================================

1. What was run
===============

Every RTL change of the revision was compared with release 1.1's RTL,
commit b396686 and later, on the RTL of run 24. A clock gate is read as a
register enable of GATE | SCE in every proof. The targets and their results
are given in section 2, and each check's failing copy in section 3.

2. Results
==========

The proofs are given in the table below. A pair is one bit of one named
signal on both sides.

===================================  =========  ======================  ========  =========================================
Unit and method                      test_mode  Pairs proved            Time      Left out, with the reason
===================================  =========  ======================  ========  =========================================
SISO and update, induction on        free       2,037 of 2,037          10-13 s   the four new gates' registers, which
corresponding registers                                                           load on every edge in scan shift
                                     0          1,346 of 1,346          10-16 s   none of release 1.1's registers
Crossbar, induction                  none       1,916 of 1,916          14-20 s   tag spare bit 0 (first pass)
Ring core, induction                 free, 0    99 and 227, all         under 1 s none
Macro wrapper, SAT                   none       5 assertions hold       0 s       WEN and REN while MEN is low (low in the
                                                                                  revision)
Mutant 15, ring, k-induction         -          proved                  2 s       -
Mutant 91, SISO, stage lemmas        -          proved                  33 s      -
===================================  =========  ======================  ========  =========================================

``make -j2 lowpower-proofs`` ran in 16 s. In the SISO proof the revision's
80-bit output register is matched to the scaled extrinsic and decision
formed from release 1.1's 224-bit register, as in run 17. The SISO's
``out_channel``, the update's channel registers and ``update_first`` have no
partner and are left free.

Function sign-off of the revision (``signoff run
signoff/sundress_tpd_lowpower.toml --only lock,design,bench,coverage,mutants``)
passed: the twelve testbench runs with release 1.1's IDENT and counter
behaviour, lines 586 of 586, branches 180 of 181 (the one missed is the
reset synchronizer's test-mode branch, as on every level), and mutants 29 of
30 and 19 of 20 in control. The survivors are 15 and 91, as on the other
levels, and their property checks above prove them unobservable at the
ports.

3. Failing copies
=================

Each check was seen to fail on a copy made at run time, as given in the
table below.

====================================  ==========================================  =============================================
Target                                Copy                                        Failure
====================================  ==========================================  =============================================
``lowpower-proofs-bad``               u_frame1_gate without ``!tag.last``         84 pairs (frame1_q, update_axis, update_row)
                                      u_beat_gate enabled by siso_valid           64 pairs (hd_out_data)
                                      scaled extrinsic rounding constant 1        96 pairs free, 48 at test_mode 0
                                      decision inverted                           128 pairs free, 16 at test_mode 0
                                      A_WEN from a_enable                         SAT counterexample
                                      half0_q loaded on both halves               192 pairs
                                      counter gate without CLEAR                  64 pairs, all four counters
``lowpower-first-write-bad``          frame 0's channel LLRs written for frame 1  1,909 failures of first_write_channel
``lowpower-capture-bad``              capture gate opened in the read's cycle     capture_gate_closed_hold
``power-recovery-bad``                five copies of the stage                    each stops on its own check
``power-corrected-bad``               a goal of 90 mW, a wrong sample energy      both fail
``register-activity-bad``             a wrong expected count                      fails
====================================  ==========================================  =============================================

4. Not proved
=============

* The first pass's single write changes the macro write sequence, so it has
  no register-matched proof. It is covered by the testbench, whose later
  passes read every word that the first pass wrote, and by the cube store's
  assertions first_write_channel and first_write_every_word in every run.
* The input buffer's capture gate stands on a register that release 1.1
  loads on every edge. Its assertion capture_gate_closed_hold holds in every
  testbench run.
* The new channel registers, the row SISOs' function (identical files
  shared as black boxes), the top-level wiring, the gated registers with
  test_mode high, and the gate enables' timing, which sign-off judges.
