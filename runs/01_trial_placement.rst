.. ===========================================================================
.. 01_trial_placement.rst
.. Trial netlist placed on the designed floorplan
.. ===========================================================================

=================================
Run 01: Trial Placement
=================================

1. What was run
===============

The full RTL (36,601 cells, 4,913 flip-flops, ten macros) was synthesized at
the slow corner, placed on the provisional outline of 2,133.12 um by
1,334.34 um with scan flip-flops swapped in, and routed globally (commit
b00d840, ``make groute``). Clocks were ideal, and no clock tree, hold repair
or detailed routing was run.

2. Results
==========

The figures before and after global routing are given in the table below.

=================================  ============  =============
Figure                             Placement     Global route
=================================  ============  =============
Worst setup slack                  +0.854 ns     +0.800 ns
Total negative slack               0             0
Worst hold slack                   -0.686 ns     -0.686 ns
Cell area                          623,332 um2   623,332 um2
Utilization                        46.5%         46.5%
Density of the SISO region         77.3%
Overflow                                         887 tracks
=================================  ============  =============

The ten worst setup paths are all macro reads into the capture registers:

::

  u_cube_store/u_bank_2/u_sram/A_DOUT[1]   6.900   6.900 ^
  rebuffer4797/X (sg13g2_buf_4)            0.139   7.039 ^
  u_cube_store/bank_data[65]$_DFF_P_/D             7.039
  library setup time                      -0.327   7.893
  slack (MET)                                      0.854

The SISO's own stages, which synthesis reported at up to 1.07 ns short
without wires or repair, met timing once placed and buffered.

3. Diagnosis
============

The floorplan carries the design at the real clock with margin, so the SISO
stays at 16 positions and no RTL stage had to be split. Two things remain for
the next run. Hold is 0.69 ns short at the macro inputs, as review finding 10
expected, and needs the clock tree with the macro clock advance and hold
repair at both corners. Global routing leaves 887 tracks of overflow, 639 of
them on Metal2, at the west corners of the SISO region where the buses of
``u_llr_ram_0``, ``u_llr_ram_1`` and the north and south rows meet, and at
the west LLR pins (120%). The SISO region is 77% full, denser than the plan's
estimate, because the SISO is 73% of the cell area.

4. Not run
==========

Clock tree, hold repair, the fast corner, detailed routing, DRC and LVS.
