.. ===========================================================================
.. 03_frozen_outline.rst
.. Frozen outline, free crossbar and the flow's cell views
.. ===========================================================================

=====================================
Runs 03 and 04: Frozen Outline
=====================================

1. What was run
===============

Run 03 rebuilt the layout on the frozen outline of 2,143.20 um by
1,338.12 um, with the crossbar left out of the SISO region and the tree
asked for 0.35 ns of macro clock advance (commit bddcb70, ``make gds``, 2
minutes 19 seconds). Run 04 repeated it with the flow's timing views changed
to the platform's cell libraries (commit 6dc1132, ``make gds``).
Both layouts were copied to folders of their own and signed off in full.

2. Results
==========

The figures of sign-off are given in the table below, with run 02 before
them.

==============================  ============  ============  ============
Figure                          Run 02        Run 03        Run 04
==============================  ============  ============  ============
Setup, func, slow               +0.722 ns     -0.024 ns     +0.052 ns
Hold, func, fast                -0.039 ns     -0.096 ns     -0.056 ns
Hold endpoints missed, fast     2             108           32
Global-route overflow           4,009         1,925         1,888
Router violations, DRC, LVS     0, clean      0, clean      0, clean
Macro clock advance, slow       0.75 ns       0.44 ns       0.44 ns
Utilization at placement start  44.3%         43.6%         43.6%
Static IR drop                  0.23%         -             0.15%
Power                           107.8 mW      108.5 mW      105.9 mW
==============================  ============  ============  ============

Run 03's flow reported -1.0 ns of setup after the placed repair, on the
reset tree. The sign-off report of run 04 still fails on hold and on two
electrical items:

::

  FAIL  slack  hold/func/fast_1p32V_m40C: -0.05567 ns, u_component_siso/
               u_parity_siso/tag_2[11]$_DFF_P_/Q to u_access_crossbar/
               row_tag_q[2]$_DFFE_PP_/SCD; 32 of 10564 endpoints miss
  FAIL  electrical  slew/func/slow_1p08V_125C: max_cap12793/A 2.72 ns
               (at most 2.507)
  FAIL  electrical  port_buffers: scan_in[0]

3. Diagnosis
============

Sign-off times the cells with the place-and-route platform's Liberty files,
while the flow read the kit's own copies, which are another revision with
other tables. In run 03 the flow therefore repaired against timing that
sign-off does not use. With the platform's files (run 04) the flow's slow
setup after the placed repair went from -1.0 ns to +0.34 ns.

The remaining gap is the extraction. After its routed repair the flow reads
+0.63 ns of setup and +0.081 ns of hold, where sign-off, with its maximum and
minimum RC, reads +0.052 ns and -0.056 ns. The hold misses are scan paths
from one flop's Q to the next flop's SCD across gated clock branches. Raising
the flow's hold margin was tried in run 02's flow and made the misses worse,
so the fix is an ECO stage on the routed database that reads sign-off's own
parasitics.

The free crossbar halved the global-route overflow against run 02, and the
detailed router closed with no violation in both runs.
