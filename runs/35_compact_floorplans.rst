.. ===========================================================================
.. 35_compact_floorplans.rst
.. Compact derivative: outline and frame RAM arrangements
.. ===========================================================================

============================================================
Run 35: Compact Derivative, Outline and Frame RAM Floorplans
============================================================

1. What was run
===============

The compact derivative (``REVISION=compact``, release 3.0) is release 1.4's
function with two single-port 256 x 64 frame RAMs, laid out anew. Its
floorplan script (``flow/compact_floorplan.tcl``) keeps release 1.4's core
width and bank places, derives the height from the 48% start utilization,
and stands the frame RAMs unrotated at the west of the middle band in one of
two arrangements (``COMPACT_ARRANGEMENT``):

* back to back (``backtoback``): ``u_llr_ram_0`` above with its pins to the
  north channel, ``u_llr_ram_1`` below with its pins to the south channel,
  as in release 1.4;
* facing (``facing``): the pins face each other across a channel of at
  least 100 um that holds the input logic and the capture registers, with
  the input ports on the west edge in front of it.

Each floorplan was taken through placement, the reset tree, the clock tree,
the repair and global routing. A trial's settings were given in
``COMPACT_TRIAL_SETTINGS`` and built in a folder of their own
(``COMPACT_TRIAL``). Trials 1 to 3 ran on the scripts of commits 1d96b17
and f768ea1, trial 4 on those of 9502749. The table of trial 4 comes from
``make REVISION=compact compact-candidates-table``
(``scripts/compact_candidates.py``).

2. Outline
==========

The outline is the same in every trial, and is given in the table below
(``reports/outline.rpt``, confirmed by the floorplan check).

======================================  ==========================================
Item                                    Value
======================================  ==========================================
Cell area, flip-flops as scan twins     665,593 um2
Macro area                              1,391,562 um2
Core height from the 48% rule           1,296.29 um, rounded up to 343 rows
Core                                    2,143.20 x 1,296.54 um
Width over height                       1.653
Start utilization                       47.98%
Die                                     2,163.36 x 1,319.22 um, 2,853,948 um2
======================================  ==========================================

The die is 3.06% smaller than release 1.4's (2,943,900 um2) and lies in the
locked range of 2,820,000 to 2,890,000 um2.

3. Trials
=========

The SISO region keeps release 1.4's main box between the frame RAMs' east
end and ``u_bank_6`` and ``u_bank_7``, which is 602 um wide. Boxes above
and below the frame RAMs join it from the west, as far as the region needs
to hold the SISO's 426,908 um2 of cells at 72%. The trials are given in the
table below (worst slack at the slow corner, overflow in tracks).

==============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Trial                                           1           1           2           2           3           3           4           4
==============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Arrangement                                     back        facing      back        facing      back        facing      back        facing
Frame RAMs from the west edge (um)              30          30          70          70          70          70          70          70
Corridor beside the banks' pin strip (um)       0           0           0           0           100         100         100         100
Placed worst setup slack (ns)                   -2.407      -2.248      -0.941      -2.050      -5.191      -0.378      -3.588      -0.181
Worst setup slack after global route (ns)       -0.597      +0.282      -0.130      -0.840      +0.395      +0.018      +0.195      +0.322
Global-route overflow                           6,475       10,340      2,459       13,685      285         1,151       316         1,392
==============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

* Trial 1 overflowed in two places. The 30 um edge channel west of the
  frame RAMs took about 2,250 tracks of vertical overflow in both
  arrangements. Its nets are the crossbar's and the cube store's, whose
  cells sit in the north and south channels at the west and join around
  the frame RAMs. The rest lay along the east edge of the channel boxes,
  where the SISO cells crowd toward the main box and the crossbar's nets
  cross them to reach it.
* Trial 2 stood the frame RAMs 70 um from the edge, which cleared the edge
  channel in back to back. The facing arrangement got worse, because its
  input channel's mouth at the main box now carried the input logic's,
  the capture registers' and the crossbar's nets together.
* Trial 3 left a 100 um corridor beside the banks' pin strips free of SISO
  cells, so the channel boxes became longer and thinner (544 um by 125 um).
  The crossbar settled in the corridor along ``u_bank_0`` and ``u_bank_1``,
  and the overflow fell to 285 tracks.
* Trial 4 is trial 3 with two floorplan faults mended, which the floorplan
  check found on trial 3's layouts: the north and east ports had stood with
  their centres on the die edge, half outside it, and the facing frame RAMs
  rounded inward to the rows and left a 98.28 um channel. They now round
  outward, which gives 105.84 um. The frame RAMs have no clock advance of
  their own from trial 4 on (section 5).

The long thin channel boxes cost placed slack in back to back (-3.588 ns,
on SISO paths into the boxes), which the repair after the clock tree wins
back (+0.195 ns at global route).

4. Candidates
=============

Trial 4's figures are given in the table below. The power read is the
flow's own at the typical corner on the placement's wire estimates, with
ideal clocks and the workload activity of run 36's sign-off, and counts the
standard cells only.

==================================================  ================  ================
Figure                                                  Back to back            Facing
==================================================  ================  ================
Placed worst setup slack, slow corner (ns)                    -3.588            -0.181
Placed total negative slack (ns)                              -13.04             -0.23
Worst setup slack after global route (ns)                     +0.195            +0.322
Global-route overflow (tracks)                                   316             1,392
SISO region density at placement (%)                            73.0              73.1
Channel cover by cells, north / south (%)                50.2 / 44.8       46.0 / 46.1
Nets in the channels, north / south                    8,772 / 6,511     6,621 / 5,736
Overflow in the channels, north / south (tracks)              33 / 3           42 / 65
Input port to frame RAM, mean / largest (um)               291 / 460         302 / 473
Frame RAM to bank, mean / largest (um)                 1,214 / 1,887     1,214 / 1,818
Power of cells at placement, ideal clocks (mW)                 25.01             26.76
==================================================  ================  ================

In the facing arrangement the overflow gathers at the input channel's mouth,
where the capture registers' outputs, the write data and the ports' nets
enter the SISO's main box through 106 um. The placed layouts and congestion
maps are committed as ``35_backtoback_placed.png``,
``35_backtoback_congestion.png``, ``35_facing_placed.png`` and
``35_facing_congestion.png``.

5. Choice
=========

Back to back is chosen. Both meet setup after global route, and back to
back's overflow is 4.4 times lower, with its channels nearly clear. Facing
places with better slack and reads 1.75 mW more at placement. The chosen
settings (70 um from the west edge, 60 um beside a frame RAM pin edge, a
100 um corridor) are those of ``flow/compact_settings.tcl``.

The frame RAMs' clock advance was set again for the faster macro. With the
banks' 0.35 ns target, the frame RAMs' reads had 1.18 ns of slack at global
route in trial 1 and their inputs' setup 3.12 ns, with 21 hold cells on
their input nets. Their clock-to-output is 1.41 ns shorter than a bank's,
so their reads need no advance, and ``frame_clock_advance`` is 0. Their
inputs then take the hold cells that the plan counts.

6. Not checked
==============

The power reads of the trials before trial 4 were not made, because no
sign-off activity of this netlist existed then. Channel overflow counts a
congestion box only when its centre lies in a channel.
