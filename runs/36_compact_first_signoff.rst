.. ===========================================================================
.. 36_compact_first_signoff.rst
.. Compact derivative: first full sign-off
.. ===========================================================================

============================================
Run 36: Compact Derivative, First Sign-Off
============================================

1. What was run
===============

The chosen floorplan (run 35, back to back) was taken by ``make
REVISION=compact signoff`` through the low-power flow: scan swap and
stitching, the reset tree, the clock tree with the banks' advance and none
for the frame RAMs, repair, routing, routed repair, the timing ECO and the
power recovery on sign-off's parasitics, fill and GDS. The layout came from
the scripts of commit f768ea1 (run 35's trial 3 settings), with the GDS
merge told that the single-port view's bit cells have no layout of their
own.

2. Result
=========

Every sign-off check passed except ``record``, which had no recorded row of
the level yet. The figures are given in the table below.

==========================================  ===================
Figure                                      Run 36
==========================================  ===================
Setup, worst (ns)                           +0.062
Hold, worst (ns)                            +0.055
Workload power, typical corner (mW)         92.32
Static IR drop, worst rail                  0.147% (1.76 mV)
Wire length (m)                             3.08
Placed cells                                45,797
DRC, LVS                                    clean
==========================================  ===================

::

  PASS  grid         7 of 7 items passed, 88 s
  PASS  slack        42 of 42 items passed, 229 s
  PASS  ir           2 of 2 items passed, 759 s
  PASS  lvs          11 of 11 items passed, 910 s
  PASS  drc          3 of 3 items passed, 928 s
  SIGNOFF FAIL sundress_tpd_compact (not signed off): 29 passed; failed: record;
      not applicable: frozen, rebuilt, levels, faults

3. Fault found after it
=======================

The floorplan check (``scripts/check_compact_floorplan.py``), run on this
layout's placed DEF, failed on the ports (the same lines on the trials'
placed DEFs of that time):

::

  FAIL 68 north ports are not flush with the die edge, such as ring_clk 0.36 um outside it
  FAIL 33 east ports are not flush with the die edge, such as hd_out_data[0] 0.36 um outside it

The floorplan script took the pin map's north and east edges from the
pins' centres, so it stood each north and east pin with its centre on the
die edge, half outside it. Sign-off's checks passed this layout. The script
now takes the edges from the pins' outer sides (commit 9502749), every pin
lies inside the die as in the other levels, and the layout was built again
for run 37. No figure of this run stands in the release.
