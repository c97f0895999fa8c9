.. ===========================================================================
.. 05_signoff_pass.rst
.. ECO on sign-off's parasitics and the passing sign-off run
.. ===========================================================================

=====================================
Run 05: ECO and Sign-off Pass
=====================================

1. What was run
===============

The layout was rebuilt from commit 38847bd (``make eco``): the flow to the
routed database, a sign-off run that extracts the parasitics, and the ECO
stage, which reads sign-off's own SPEF for the slow and fast corners, buffers
the unbuffered scan input, repairs limits, setup and hold with ``scan_en``
free, places only the new and resized cells, and reroutes their nets. The
whole sign-off then ran on the ECO's layout with ``--record`` (``signoff run
signoff/sundress_tpd.toml --record``, 7 minutes), and the project's own
scripts ran with ``make signoff-scripts``.

2. Results
==========

The ECO's own timing on sign-off's parasitics is given in the table below.

=======================  ===========  ===========
Figure                   Before ECO   After ECO
=======================  ===========  ===========
Setup, slow              +0.257 ns    +0.257 ns
Hold, slow               +0.135 ns    +0.194 ns
Setup, fast              +1.744 ns    +1.664 ns
Hold, fast               +0.006 ns    +0.041 ns
=======================  ===========  ===========

A first ECO round left one slew miss at an SRAM data input
(``u_cube_store/u_bank_4/u_sram/A_DIN[17]``, 0.72 ns against 0.60 ns), made
by a hold buffer added after the limit repair. The stage now repairs the
limits once more after the hold buffers, and the miss is gone.

The sign-off run passed every check that applies:

::

  PASS  slack        42 of 42 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS sundress_tpd: 29 passed; not applicable: frozen, rebuilt,
               levels, faults, record

The main figures, recorded in ``runs/signoff.csv``, are given in the table
below.

====================================  =====================
Figure                                Value
====================================  =====================
Setup slack, func, slow / fast        +0.291 / +1.657 ns
Hold slack, func, fast / slow         +0.040 / +0.199 ns
Hold slack, shift, fast               +0.040 ns
Power, workload                       105.3 mW
Static IR drop                        0.12% (1.44 mV)
Clock latency, clk                    1.97 ns
Port skew                             0.32 ns
Clock-pin slew, typical               127 ps
Cell area                             656,568 um2
Placed cells                          43,685
Wire length                           2.96 m
Coverage, lines and branches          100%, 99.4%
Mutants caught, all and control       96.7%, 85%
====================================  =====================

The project's own scripts passed: scan shift through 9 chains of 90 to 603
flops, four-state reset on the RTL and the netlist, loop delay 15 and 11
cycles, utilization 43.62% at the start of placement, and the floorplan
check. The macro clock advance is 0.60 ns at the slow corner and 0.26 ns at
the fast corner.

The same layout then passed the release bars (``signoff run
signoff/sundress_tpd.toml --release``, SIGNOFF PASS with 30 checks), and a
``make signoff`` from a clean checkout of commit 3b0fd5c rebuilt it from the
RTL in 10 minutes 55 seconds and passed again, with the record within its
2% of ``runs/signoff.csv``.

3. Not run or left out
======================

The kit's extra DRC rules and its density rules were not run, and the
macros are black boxes to DRC and LVS. The equivalence of the netlist with
the RTL rests on 20,000 random cycles for 92 of 18,314 compare points inside
the Hamming SISO. Glitch power is not counted. Four mutants survive (listed
in the testbench README).
