.. ===========================================================================
.. 02_first_signoff.rst
.. First routed layout and the first full sign-off run
.. ===========================================================================

=================================
Run 02: First Full Sign-off
=================================

1. What was run
===============

The trial netlist was taken through scan stitching, both clock trees, repair
at the slow and fast corners, detailed routing, antenna repair, fill and the
GDS merge (flow of commit dd2acf1 with the layout scripts then in progress).
The routed database, GDS and netlist were copied to a folder of their own and
the whole sign-off ran on that copy (``signoff run
signoff/sundress_tpd.toml -D layout=build/snap01``), in 7.5 minutes.

2. Results
==========

27 checks passed, and slack, sdc and record failed. The main figures are
given in the table below.

=================================  ==========================
Figure                             Value
=================================  ==========================
Setup slack, func, slow corner     +0.722 ns
Setup slack, func, fast corner     +1.641 ns
Hold slack, func, fast corner      -0.039 ns (2 endpoints)
Hold slack, shift, fast corner     +0.015 ns
Router violations, DRC, LVS        0, clean, clean
Antenna violations                 0
Power, workload                    107.8 mW
Static IR drop                     0.23% (2.75 mV)
Clock latency, clk, slow           3.01 ns
Port skew                          0.25 ns
Coverage, lines and branches       100%, 99.4%
Mutants caught                     96.7%, control 85%
Cell area                          661,302 um2
=================================  ==========================

The sign-off report's failing lines were the following:

::

  FAIL  slack  hold/func/fast_1p32V_m40C: -0.039414 ns (at least 0),
               scan_in[3] to u_cube_store/bank_data[146]$_DFF_P_/SCD;
               2 of 10564 endpoints miss, by 0.0777 ns in all
  FAIL  sdc    input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
  FAIL  sdc    driver/func: scan_in[0] ... no set_driving_cell for both edges
  ERROR record run: runs/signoff.csv has no row for sundress_tpd

3. Diagnosis and fix
====================

The hold misses are scan inputs into the first flop of a chain, timed in
the functional mode because the tester drives the scan ports from ``clk``
there too. The flow's routed repair held ``scan_en`` by case analysis, so it
never saw these paths. It now leaves ``scan_en`` free and keeps 0.08 ns of
hold margin. The sdc items came from the scan ports, which had a budget in
the functional SDC but none in the sign-off configuration and no driving
cell. The configuration now gives them the shift budget in both modes, and
the SDC drives them with ``sg13g2_buf_4``. The record needs a run with
``--record`` on a passing layout.

4. Not run
==========

The kit's extra DRC rules and the density rules (left out for run time, as
at a release of this size), and the final revision.
