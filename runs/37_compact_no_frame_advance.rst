.. ===========================================================================
.. 37_compact_no_frame_advance.rst
.. Compact derivative: sign-off without a frame RAM clock advance
.. ===========================================================================

==============================================================
Run 37: Compact Derivative, Sign-Off Without Frame RAM Advance
==============================================================

1. What was run
===============

After run 36 the floorplan placed every port inside the die, the loop
latency bench took pass 1's reads from the input buffer's read register,
and the utilization check read the single-port macro's size (commits
9502749 and 74bdcd1). ``make REVISION=compact signoff`` built the layout
again from the floorplan, with the frame RAMs given no clock advance
(``frame_clock_advance`` 0), and ran the whole sign-off and the own
scripts. Sign-off then ran with ``--record`` (commit 1de7c58 holds its
rows), and the hand-off views were written.

2. Result
=========

The sign-off passed every check, and with ``--record`` it gave SIGNOFF
PASS. The figures are given in the table below.

==========================================  ===================
Figure                                      Run 37
==========================================  ===================
Setup, worst (ns)                           +0.161
Hold, worst (ns)                            +0.020
Workload power, typical corner (mW)         92.75
Corrected power, macros edge by edge (mW)   102.53
Static IR drop, worst rail                  0.160% (1.92 mV)
Wire length (m)                             3.11
Placed cells                                46,582
Global-route overflow (tracks)              316
DRC, LVS                                    clean
==========================================  ===================

::

  SIGNOFF PASS sundress_tpd_compact: 29 passed; not applicable: frozen,
      rebuilt, levels, faults, record
  signoff-scripts: OPEN groute-overflow ...
  handoff_check: 158 ports, 3 views, 0 faults

The own scripts passed but for the global-route overflow, which
``signoff/pending`` lists. The power read 90.78 mW at placement and 96.45 mW
before routing, each with the sign-off's macro correction of +9.78 mW added
(``make REVISION=compact compact-power-reads``).

3. Hold cells at the frame RAMs
===============================

The fan-in of the frame RAMs' inputs, counted in the judged DEF from each
pin back through buffers, inverters and delay cells (``make
REVISION=compact compact-frame-inputs``, ``scripts/frame_input_cells.py``),
is given in the table below.

===================  ============  ==========================
Frame RAM inputs     Delay cells   Buffers, inverters, delays
===================  ============  ==========================
``A_DIN`` (64 bits)  136           459
``A_ADDR``           10            72
===================  ============  ==========================

The plan counted about 40 hold cells at these inputs. Their hold was
repaired without the clock advance that the banks' inputs have, although
the frame RAMs' inputs had over 3 ns of setup slack to give (run 35, trial
1, where they had the banks' advance and 21 hold cells on their nets). The
reads need no advance, but the inputs' hold does, so the frame RAMs take
the banks' advance of 0.35 ns from run 38 on. A ``--release`` run and the
extra DRC rules, started on this layout, were stopped unfinished when the
layout was built again, and no figure of this run stands in the release.
