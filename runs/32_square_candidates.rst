.. ===========================================================================
.. 32_square_candidates.rst
.. Square derivative: candidate floorplans
.. ===========================================================================

===============================================
Run 32: Square Derivative, Candidate Floorplans
===============================================

1. What was run
===============

The square derivative (``REVISION=square``, release 2.0) lays release 1.4's
RTL out anew in a square outline. Its floorplan script
(``flow/square_floorplan.tcl``) derives the core from the 48% start
utilization and builds one of two arrangements, chosen by
``SQUARE_ARRANGEMENT``. Each candidate was taken through placement, the
reset tree, the clock tree, the repair and global routing, and its figures
were gathered by ``make square-candidates`` (``scripts/square_candidates.py``)
on commit b8c7aaa. The pinwheel went through four floorplans on the way, each
judged at global route.

The core is a square of the area that the standard cells need at 48%, with
every flip-flop counted as its scan twin, plus the ten macros. The outline is
given in the table below.

======================================  ==========================
Item                                    Value
======================================  ==========================
Cell area, flip-flops as scan twins     663,276 um2
Macro area                              1,506,501 um2
Core                                    1,699.68 x 1,701.00 um
Die                                     1,719.84 x 1,723.68 um, 2,964,454 um2
Width over height                       0.998
Start utilization                       47.9%, the core rounded up to 450 rows
======================================  ==========================

2. Candidates
=============

Both candidates share the LLR column against the west edge from the south
corner (pins east), the north row of ``u_bank_0`` and ``u_bank_1`` from the
west corner (pins south) and the south row of ``u_bank_4`` and ``u_bank_5``
from the east corner (pins north). They differ in the other four banks.

* Pinwheel: ``u_bank_2`` and ``u_bank_6`` in a column against the east edge
  from the north corner (pins west), and ``u_bank_7`` under ``u_bank_3``
  back to back inside, 150 um from the LLR column's pin edge and 100 um
  from the south row's. The SISO region is the L north and east of the pair.
* Columns: two back-to-back pairs stacked against the east edge, with
  100 um channels between facing pin edges, and a rectangular SISO region
  west of them.

Each SISO region is drawn in from the pin strips by one band until its area
is the SISO's cells (434,064 um2 as scan twins) over 72%, the density that
release 1.3's region held at the start of placement. Each edge keeps one
window of about 89 um between a pinless macro end and the next macro, and
its ports stand from the pinless end on the edge's two layers, one track
apart, in the released pin map's order.

The figures of the two candidates are given in the table below, from
``build/square/candidates.rst``. The power reads are the flow's own at the
typical corner on the stage's wire estimates, with the workload activity of
release 1.4's sign-off. They count the standard cells and the clock tree
only, because before this netlist's own workload run the macro enables take
activity only where their drivers keep release 1.4's names.

==================================================  ============  ============
Figure                                                  Pinwheel       Columns
==================================================  ============  ============
Placed worst setup slack, slow corner (ns)                -0.135        -0.368
Placed total negative slack (ns)                           -0.21         -0.70
Worst setup slack after global route (ns)                 +0.678        -0.230
Global-route overflow (tracks)                                82           321
SISO region (um2)                                         603426        604108
SISO region density at placement (%)                        72.7          72.6
Data bit gather, mean pin distance (um)                     1182          1063
Data bit gather, largest pin distance (um)                  2276          2276
Input-to-LLR write nets                                       86            86
Input-to-LLR write length, total HPWL (um)                 49108         49017
Input-to-LLR write length, longest net (um)                  905           904
Clock entry to the clk sinks' centre (um)                   1502          1397
Mean register clock insertion after the tree (ns)          2.390         2.328
Power of cells at placement, ideal clocks (mW)             26.12         25.33
Power of cells and tree before routing (mW)                30.70         33.64
==================================================  ============  ============

The placed slack is taken with the scan flip-flops, clock gates, derates and
uncertainty of the functional constraints, and ideal clocks. The gather
length is the distance between the eight banks' pins of one data bit
(``A_DIN``), with each bank's mirror chosen by the floorplan script to make
the mean least. Its largest value is the same in both, set by the banks at
opposite corners.

3. Pinwheel floorplans
======================

The first pinwheel stood the pair 50 um from the LLR column's pin edge, the
channel width that the plan gives beside a pin strip. Its global route
overflowed by 3,974 tracks, 3,093 of them on Metal2, with the tightest area
at 137% in that channel, where the lower LLR macro's read and write nets
turn north and the pair's west end leaves them no room. Wider channels, and
then a region whose edge toward the pair moves with the band, gave the
figures in the table below.

===============================================  ========  ========  ========  ========  ========
Floorplan                                        1         2         3         4         5
===============================================  ========  ========  ========  ========  ========
Channel between LLR column and pair (um)         50        100       150       150       150
Region edge above the pair moves with the band   no        no        no        yes       yes
Cells east of the pair held to 50%               no        no        no        no        yes
Placed worst setup slack (ns)                    -0.462    -0.066    -0.280    -0.135    -1.077
Worst setup slack after global route (ns)        +0.508    +0.690    +0.559    +0.678    +0.225
Global-route overflow (tracks)                   3,974     1,147     480       82        374
Tightest area                                    137%      107%      102%      102%      114%
===============================================  ========  ========  ========  ========  ========

At 100 um the overflow still ran along the channel and through the 10 um
gap between the two LLR macros into the die margin west of the column. At
150 um the rest lay along the region's edge 20 um above the pair's north
pin edge, so the region's edge now moves with the band there too. The 82
tracks left are on the pair's east end and its two north corners. Floorplan
5 held the channel east of the pair to 50% cell density with a partial
placement blockage, to keep room for the south member's nets that pass the
pair's end. The cells it pushed out lengthened the SISO's paths (placed
slack -1.077 ns) and moved the overflow to the region's corner above the
pair (374 tracks at 114%), so floorplan 4 stands and the blockage was
taken out of the script.

4. Choice
=========

The pinwheel is chosen. It meets setup at global route with 0.68 ns to spare,
where the columns miss by 0.23 ns from the extrinsic update's row register
to the cube store's write data register, and its overflow is a quarter of
the columns'. The columns give a shorter gather (1,063 um) and clock entry
(1,397 um). The power reads favour the pinwheel before routing by 2.9 mW,
though the columns read 0.8 mW less at placement.

The placed layouts and congestion maps are committed as
``runs/32_pinwheel_placed.png``, ``runs/32_columns_placed.png``,
``runs/32_pinwheel_congestion.png`` and ``runs/32_columns_congestion.png``.

5. Not run
==========

The columns candidate was not routed in detail. The pinwheel floorplans 1
to 3 are not kept as builds; their figures are from the reports of their
runs. The power reads leave out the macros, as said above.
