.. ===========================================================================
.. 06_global_route.rst
.. Global-route overflow, by cause
.. ===========================================================================

=====================================
Run 06: Global-Route Overflow
=====================================

1. What was run
===============

Runs 03 to 05 left 1,925 to 2,128 tracks of global-route overflow, and
detailed routing was started anyway. Run 06 rebuilt run 05's flow (commit
38847bd) to global route for its congestion map, and then judged each change
of floorplan, placement and routing settings at global route, for the base
revision and the final revision. Every trial ran ``make groute`` (or
``make REVISION=drop groute``) in a copy of the project at 4 threads, about 40
seconds from synthesis. Because the same settings gave quite different
overflow for another placement seed, most trials were run for two or three
seeds (``place_seed``). Overflow is counted against the adjusted capacity of
``grt_adjust`` (Metal1 and Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15).

2. Cause
========

Run 05's map is shown below: cell density in blue, overflow in red, macros in
grey and the SISO region in green.

.. image:: 06_congestion_run05.png

Of the 2,124 tracks, 1,738 lay in the 10 um margin between the die edge and
the middle row of macros (``u_llr_ram_0`` and ``u_llr_ram_1`` in the west,
``u_bank_6`` and ``u_bank_7`` in the east), all upright. The global-route
cells there offered 25 tracks and were asked for 43. The nets were those that
join the northern and southern channels:

* in the west, the input buffer's write data to both LLR memories, whose pins
  face opposite channels, and its frame registers, each read from one memory
  and used by the crossbar for the banks of both channels (96 nets),
* in the east, the cube store's read data of ``u_bank_5`` captured in the
  northern channel and the address and data registers of ``u_bank_7``.

The rest lay along the east edge of the SISO region, where it meets the
channels at the inner corners of ``u_bank_6`` and ``u_bank_7``.

3. Fix
======

The middle row stands back from the core's edges (``edge_channel_west`` 30
um, ``edge_channel_east`` 20 um), and a placement blockage keeps the two
channels free of cells, so that the crossing nets have 40 um and 30 um of
upright tracks on Metal2 and Metal4. The west channel is the wider one,
because the final revision's placement asked for 17 tracks more than a 20 um
channel gives. The SISO region loses the same width, from 751.8 um to 701.4
um, and the SISO's cells at the start of placement fill 71% of it (72% in the
final revision) rather than 66%.

The overflow by trial is given in the table below, for seeds 1, 2 and 3
where three figures are shown.

=========================================================  ====================  ==========================
Trial                                                      Base revision         Final revision
=========================================================  ====================  ==========================
Run 05's flow                                              2,124                 not run
Edge channels of 20 um, 50 rounds                          404                   1,558
Edge channels of 20 um, 200 rounds                         369, 370, 788         not run
Edge channels of 30 um                                     853, 645              518, 765
Edge channels of 30 um (west) and 20 um (east)             717, 502              580, 560
SISO region widened into the channels to 58%               2,946                 not run
SISO region widened by 100 um to the east                  192, 1,067, 607       not run
Partial blockage (40%) along the region's east edge        597                   not run
Blockages of 40 um at the four inner macro corners         781, 956              1,313
Placement density 0.52 / 0.70                              1,153 / 797, 867      not run
Padding of one site on the crossbar's cells                622, 808              not run
Placement with the global router's congestion model        462, 525, 802         not run
Non-default rule only on the clock tree's root             826, 617              600
Clock gates moved to the centre of their registers         1,001, 582            588
Layer adjustment of 0.2 on Metal2 to Metal5                13 to 30              9, 13
Adopted flow with spare cells (runs 08 and 07)             850                   999
=========================================================  ====================  ==========================

The edge channels removed the overflow beside the middle row in every seed
and both revisions. What is left sits along the SISO region's east edge at
the inner corners of ``u_bank_6`` and ``u_bank_7``, shown below for the
adopted flow (base revision first).

.. image:: 08_congestion.png

.. image:: 07_congestion.png

The nets there are the SISO's own nets and their repair buffers (about half
of them), the SISO's outputs to the extrinsic update, and the clock: the roots
of the four gated SISO trees stand at the region's east edge, and a quarter
of the nets in the upright hot spot are clock nets. Global routes of one
placement after each stage show where the overflow is added (base revision,
seed 1, with spare cells):

===========================  =========
Stage                        Overflow
===========================  =========
Placement                    140
Clock tree                   749
Timing repair                1,031
===========================  =========

Widening the region moved the crossbar's and cube store's cells further out
and brought the edge overflow back. Moving the clock gates to the centre of
their registers did not move the trees' roots, which the tree builder places
at the region's edge. A layer adjustment of 0.2 above Metal1 takes the count
to between 9 and 30 tracks, but the router's own estimate then puts the
tightest area at 112% to 114% of what detailed routing can fill, with 1.1%
of the die above 100%, so the reserve on Metal2 for pin access is kept.

4. Result
=========

The edge overflow is gone. The adopted flow leaves 850 tracks (base, run 08)
and 999 tracks (final revision, run 07) against the adjusted capacity, every
one of them on an edge that still has free tracks. The router's estimate
puts the tightest area at 104% and 107% of what detailed routing can fill,
and 0.1% of the die above 100% in both, against 141% and 0.4% in run 05.
Between builds of the adopted flow that differ only in the spare cells, the
count moved between 512 and 1,099 tracks. Detailed
routing of both revisions ends with 0 violations (runs 07 and 08).

The overflow is not zero, so ``groute-overflow`` fails and the item stays in
``signoff/pending`` with these figures. It is limited by the SISO region,
which the SISO's cells fill to 71% (72% in the final revision) between the
middle macros, and by the gated clock trees that start at its east edge.

5. Not run
==========

No trial moved the macros of the north and south rows or the pins, and none
split the SISO region or changed the RTL. The seeds were not swept beyond
three, and the adopted flow keeps seed 1.
