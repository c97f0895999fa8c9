.. ===========================================================================
.. 27_counter_eco.rst
.. Counter revision's functional ECO on release 1.3's routed layout
.. ===========================================================================

=======================================================
Run 27: Counter ECO on Release 1.3's Routed Layout
=======================================================

1. What was run
===============

``make REVISION=counter eco`` at commit 022fd6d took release 1.3's routed
layout, rebuilt by make and checked against run 26's checksums, and made
the counter revision's change on it in scripted stages (``counter/README.rst``).
The figures below are from that build, which took 2 to 12 minutes a round
on top of release 1.3's rebuild.

2. Patch
========

The synthesized changed RTL is the reference. ``counter/eco_registers.txt``
names 99 elements: 32 that release 1.3 holds (bits 47:32 of the held
snapshot and bits 15:0 of ``ring_out_data``) take new cones, and 67 are new
(bits 31:16 of the count and the hold flag, bits 79:64 of the snapshot,
bits 31:16 of the ring copy, the 16-bit latch and its two clock gates). The
patch is given in the table below.

=====================================  =====================================================
Item                                   Count
=====================================  =====================================================
Gates copied from the changed RTL      402, and 2 tie cells
New registers                          65 scan flip-flops and 2 clock gates
Dead gates removed                     105 (a22oi 24, nand2 17, a221oi 15, inv 11, buf 10,
                                       a21oi 10, o21ai 8 and 10 others), all of the old
                                       answer mux and its buffers
Leaf buffers, clocks                   3 under the count gate, 2 under the snapshot gate,
                                       2 on ``ring_clk``, 1 under each latch gate
Leaf buffers, resets and ``scan_en``   3 core-reset and 4 ring-reset leaves under one
                                       branch each, 9 ``scan_en`` leaves under 2 branches
Nets                                   483 new, 59 that only gained pins, 137 that lost
                                       one, 105 removed
=====================================  =====================================================

Every new clock leaf is a sibling of the tree's own leaves, on the net one
level above them with a free load, so no existing tree cell moves or is
resized and no net passes eight loads. The two latch gates take their clock
on that level too, and each drives a leaf of its own: hung from a ring leaf
with the latch's 16 flip-flops straight on the gates, an earlier layout had
255 ps of clock slew at the typical corner and 0.73 ns of port skew in the
shift mode, both over sign-off's limits.

The 33 new ``clk`` flip-flops went to the shortest chains, four to seven of
them and five to chain 0, each group at the link nearest to it, and the 32
``ring_clk`` flip-flops to the ``ring_clk`` chain. A link between a
synchronizer's two stages is never used; an earlier patch put the ring's
group between the stages of ``u_ring_reset_sync`` and was caught by the
floorplan check. The chains end at 721 each on ``clk`` and 154 on
``ring_clk`` (``counter-report``), and ``scan-shift`` passes on all nine.

3. Placement and repair
=======================

New cells take only sites that hold no cell but fill and whose Metal1 and
Metal2 are clear of the held wiring by 0.4 and 0.2 um. Near the register
ring about 2,400 such sites lie within 100 um, and no run of 35 clear sites
for a flip-flop, so the registers went first, each as near the middle of its
domain's old cells as clear room allowed, and the gates after them. The
repair of each round may size and buffer only the change's cells and data
nets, with every cell of release 1.3 locked and every other net
untouchable; what it adds or grows is placed again on clear sites. The
rounds are given in the table below.

=========================  ==============  ============  =========================================
Round                      Setup before    Setup after   Changes
=========================  ==============  ============  =========================================
1, placement estimates     -1.55 ns        -0.31 ns (*)  113 resized, 13 buffers, 5 hold buffers;
                                                         508 new cells placed, 228 moved (median
                                                         15 um), 2,488 fill cells out
2, placement estimates     -0.33 ns (*)    -0.33 ns (*)  12 resized, 3 buffers; 6 cells moved
Pass 1 extracted           -1.189 ns       -             sign-off on pass 1's routed layout; 7
                                                         slew and 4 load misses on long nets
Pass 2, on that SPEF       -1.19 ns        +0.30 ns      34 resized, 117 buffers, 33 hold
                                                         buffers; 193 cells placed again
=========================  ==============  ============  =========================================

(*) The worst of the whole design on placement estimates, a path of the
SISO that sign-off reads with +0.42 ns. The change's own worst path read
+0.85 ns after round 2.

The first RTL's 32-bit sum missed setup by 5.2 ns on placement estimates
(run 28 gives the change that followed). After it, the long nets between
the corrections' source in the extrinsic update (y = 430 um) and the ring
(y = 1,050 um) were what sign-off still found in pass 1: a nor2 driving
315 fF with a 2 ns slew. The placement estimates had read them short, so
pass 2 repairs on sign-off's own extraction.

At placement the new cells draw 0.177 mW on the estimate of
``counter_placed.tcl`` (slow corner, inputs toggling in one cycle of ten),
read before routing against the corrected figure's margin. Sign-off's
workload figure of the routed layout then rose by 0.10 mW (run 29).

4. Routing
==========

Only nets whose pins changed were routed, in a scratch database where
every other net is special wiring to route around, and the routed nets were
spliced into the placed DEF. A net that lost or gained a pin keeps its
wiring as a start and the router mends it. In pass 2 every net of pass 1 is
the change's too. The counts of the splices are given in the table below.

================  ====================================================================
Splice            Nets
================  ====================================================================
Pass 1            46,121 held equal to release 1.3; 483 new, 31 of the repair, 59 that
                  gained pins (21 of them with some old wire moved), 137 that lost one
Pass 2            46,121 held equal to release 1.3; 150 of the repair
Final against     46,121 equal to release 1.3's entries, 860 routed by the change, 105
release 1.3       removed; sign-off's ``nets_rerouted`` is 964
================  ====================================================================

Sign-off counts 964 rerouted nets against the 965 that differ from release
1.3 or are gone. The rules of the spliced layout were checked whole after
each pass: 0 routing violations, 0 antenna violations and 0 wiring faults.

Three earlier routings failed on the way:

* With every changed net's wiring taken out, three nets that had to reach
  an old cell's pin beside a held net's pin on the same cell could not find
  an access, and four spacing violations stayed after 30 iterations. Keeping
  the old wiring as the router's start cleared them.
* Pass 2 first held pass 1's nets as well, which left four shorts of new
  buffers beside them; and the splice took a pass-1 net's old entry where
  the router had moved it, which left five. Both are mended in the scripts.
* Held clock wires drawn twice as wide on every layer covered the pins of
  their neighbours, and the router stopped with 23,482 violations. The
  spacing is kept on Metal3 and above only.

The router's own count in the scratch database (16,156) is of held special
boxes drawn wider than they are, against each other; the splice takes only
the change's nets, and the checks above run on the real layout.

5. Power of the new wires
=========================

The first closed layout read 92.90 mW in sign-off's workload, 0.13 mW over
release 1.3's, of which 0.05 mW in the new cells and 0.05 mW in the
switching of release 1.3's clock buffers, spread over the trees that the new
wires pass. The held clock wires carry no spacing rule as special boxes, so
the router had run the new wires at the layer's spacing beside them. Three
attempts are given in the table below; the release takes the third.

=========  ===============================================  ===========  ============  ==============
Attempt    Change                                           Sign-off     Corrected     Setup, worst
=========  ===============================================  ===========  ============  ==============
1          as above, ring leaves of size 8                  92.90 mW     103.04 mW     +0.211 ns
2          trunks' non-default spacing kept, size 4 leaves  92.88 mW     103.02 mW     -0.079 ns
3          twice the spacing beside every clock wire on     92.87 mW     103.01 mW     +0.290 ns
           Metal3 and above, pass-2 setup margin 0.30 ns
=========  ===============================================  ===========  ============  ==============

The corrected figure stays 0.01 mW over the goal of 103.0 mW, which is open
(``signoff/pending``, release notes of release 1.4). The rest of the
addition is the new cells themselves, and release 1.3's cells may not be
resized to win it back.

6. Clock nets that gained a load
================================

The hold of the old registers below each clock net that gained a new leaf
or gate is given in the table below (``counter-clock-hold``, on run 29's
parasitics). An end is a D or SCD pin.

=====================================================  ====  =================  =================
Net                                                    Ends  Hold, fast         Hold, slow
=====================================================  ====  =================  =================
``clknet_2_1__f_ring_clk``                             60    +0.173 ns          +0.494 ns
``clknet_2_1__f_u_register_ring_u_core_domain__002_``  64    +0.093 ns          +0.283 ns
``clknet_2_2__f_ring_clk``                             58    +0.178 ns          +0.512 ns
``clknet_2_3__f_u_register_ring_u_core_domain__001_``  32    +0.155 ns          +0.450 ns
=====================================================  ====  =================  =================
