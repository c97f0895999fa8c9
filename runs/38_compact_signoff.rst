.. ===========================================================================
.. 38_compact_signoff.rst
.. Compact derivative: sign-off of release 3.0
.. ===========================================================================

============================================
Run 38: Compact Derivative, Release Sign-Off
============================================

1. What was run
===============

With the frame RAMs given the banks' clock advance (commit 01382f3), ``make
REVISION=compact signoff`` built the layout again from the clock tree on,
ran the whole sign-off and the own scripts. Sign-off then ran with
``--record`` and, in a run of its own, with ``--release``. The hand-off views
were written from the recorded run, and the kit's extra DRC rules ran on a
copy of the layout folder.

2. Result
=========

The sign-off gave SIGNOFF PASS, the record check included, since run 37's
recorded figures lay within 2% of this layout's. The figures are given in
the table below beside run 37's.

===============================================  ================  ================
Figure                                           Run 38            Run 37
===============================================  ================  ================
Setup, worst (ns)                                +0.249            +0.161
Hold, worst (ns)                                 +0.020            +0.020
Workload power, typical corner (mW)              92.21             92.75
Corrected power, macros edge by edge (mW)        101.99            102.53
Static IR drop, worst rail                       0.177% (2.13 mV)  0.160% (1.92 mV)
Wire length (m)                                  3.08              3.11
Placed cells                                     45,777            46,582
Delay cells on the frame RAMs' data inputs       38                136
Clock latency, port skew at sign-off (ns)        2.45, 0.11        2.18, 0.34
Global-route overflow (tracks)                   292               316
DRC, LVS                                         clean             clean
===============================================  ================  ================

::

  PASS  slack        42 of 42 items passed, 442 s
  PASS  ir           2 of 2 items passed, 1342 s
  PASS  drc          3 of 3 items passed, 1670 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sundress_tpd_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff-scripts: compact: every own check passed but the open items of signoff/pending

  (--record)  SIGNOFF PASS sundress_tpd_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  (--release) SIGNOFF PASS sundress_tpd_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  handoff_check: 158 ports, 3 views, 0 faults

The own scripts that passed are the floorplan check with its eleven bad
copies, the clock report, scan shift on 9 chains (8 of 737 or 738 and one
of 154), the four-state reset check, the loop latency (x 15, y/z 11
cycles), utilization (47.98%), the corrected power with its bad copy, and
the workload check against release 1.4's row with its bad copy (pair period
6,281, latency 6,291). The global-route overflow (292 tracks, the tightest
area at 104%, at the north-east corner of ``u_llr_ram_0``) stays open in
``signoff/pending``, with detailed routing clean.

The worst setup path runs from ``u_bank_7``'s read port to the cube store's
``bank_data`` register (+0.249 ns), and the next from the Hamming SISO into
``out_scaled`` (+0.358 ns). The worst hold path is at the fast corner.

3. Power before routing
=======================

The flow's own power reads, with this sign-off's workload activity and its
macro correction of +9.78 mW added (``make REVISION=compact
compact-power-reads``), are given in the table below.

==============  ==========  ===============
Stage           Read (mW)   Corrected (mW)
==============  ==========  ===============
placement            80.99            90.77
before routing       86.44            96.22
signed off           92.21           101.99
==============  ==========  ===============

The clock tree took the frame RAMs' advance at 0.381 ns and the banks' at
0.361 ns after the tree, with the registers' mean insertion at 2.37 ns
against 1.98 ns in run 37. The tree's power fell from 6.55 to 6.27 mW,
and the delay cells on the frame RAMs' data inputs from 136 to 38, as the
plan counted.

4. Extra DRC rules
==================

The kit's extra DRC rules ran on a copy of the layout folder:

::

  signoff run signoff/sundress_tpd_compact.toml -j 4 -D decks=extra \
      -D layout=COPY_OF_build/flow_compact/8_power --only drc --out OUT

  PASS  drc          3 of 3 items passed, 3576 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
              RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

5. Checksums
============

``runs/38_release_3_0_layout.sha256`` holds the checksums of the released
DEF and GDS (GDS dates zeroed), written by ``scripts/layout_checksum.py``.
The rebuild from a clean checkout of 01382f3 equals them (run 39).

6. Not run
==========

The density rules are left to the chip, as for the other levels. The
lockstep simulation ran on the RTL only, not on the netlists.
