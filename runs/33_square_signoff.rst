.. ===========================================================================
.. 33_square_signoff.rst
.. Square derivative: layout, clock, power and sign-off
.. ===========================================================================

=========================================================
Run 33: Square Derivative, Layout, Power and Sign-off
=========================================================

1. What was run
===============

The pinwheel of run 32 (floorplan 4) was taken by ``make REVISION=square
eco`` through release 1.3's low-power flow: scan swap, global placement,
stitching with the spare cells, placement, the reset tree, the clock tree
with the macro clock advance and slew aim, the repair, global and detailed
routing, the routed repair, fill, the timing ECO on sign-off's parasitics,
the power recovery on sign-off's parasitics of the ECO's layout, and the
GDS. The first layout was signed off with ``make REVISION=square signoff``.
After its one fault was fixed, the layout of commit 7de5556 was signed off
with ``--record``, then with ``--release`` into a folder of its own, and the
own scripts, the hand-off, the equivalence of the placed netlist and the
power reads before routing were run on it.

2. First layout
===============

Every check but two passed. ``record`` had no row yet, and ``electrical``
failed on one pin at every corner of both modes:

::

  FAIL  electrical   13 of 19 items passed, 107 s
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst ring_clk 9 (at most 8)

The tree builder had left the counter's two CORRECTED_BITS_HI clock gates
on ``ring_clk``'s port net beside its seven tree buffers. Release 1.4's ECO
had put them one level up by hand, and release 1.3 had no such gates. The
clock tree stage now puts clock gates left on a port's net behind one
``sg13g2_buf_4`` where the net exceeds the fanout of 8
(``clock_root_split``, set for the square alone, so the other levels build
as before). The second layout's tree stage logged:

::

  cts: 2 clock gate pins of ring_clk's net, of 9 loads, put behind one sg13g2_buf_4

3. Layout
=========

The slack of each stage of the second layout is given in the table below,
from the stages' reports (placement and global route on wire estimates,
slow corner for setup and fast for hold from the tree on).

====================================  ==========  ==========
Stage                                 Setup (ns)  Hold (ns)
====================================  ==========  ==========
Placement, ideal clocks               -0.135      -0.654
Repair after the tree                 +0.430      +0.075
Global route                          +0.701      -0.057
Timing ECO, before (sign-off SPEF)    +0.474      +0.033
Timing ECO, after                     +0.474      +0.088
Signed off                            +0.514      +0.067
====================================  ==========  ==========

Global routing left 114 tracks over the adjusted capacity, the tightest
area at 101%, at the pair's east end as in run 32 (82 tracks there, before
the gates' buffer moved cells). Detailed routing, the ECO and the power
recovery each ended with 0 violations and 0 antenna faults. The power
recovery removed 221 buffers and routed 217 nets again.

The tree's mean register insertion is 2.101 ns at the slow corner (1.932 to
2.257 ns), and the macros' clock pins run 0.380 ns ahead of the registers
at the tree stage against release 1.3's 0.514 ns. The clock enters at the
south window, about 1,500 um from its sinks' centre.

4. Power
========

Sign-off's power is 90.92 mW. With the macros' clock pins counted edge by
edge (65.05 mW against sign-off's 54.91 mW, as in release 1.4), the own
check ``power-corrected`` reads 101.06 mW, which meets the goal of 103.0 mW.
The corrected power was read at placement and before routing by ``make
REVISION=square square-power-reads``: the flow's power at the typical corner
on the stage's wire estimates, with this layout's workload activity, plus
the same macro correction. The reads are given in the table below.

==============  ==========  ==========  ===============
Stage           Read (mW)   Macros      Corrected (mW)
==============  ==========  ==========  ===============
placement            80.06       55.82            90.20
before routing       85.77       55.79            95.91
signed off           90.92                       101.06
==============  ==========  ==========  ===============

The reads before routing fall 5 to 11 mW short of the signed-off figure,
because the wire estimates are shorter than the routes and the clocks are
ideal at placement.

5. Sign-off
===========

The run with ``--record`` gave SIGNOFF PASS with 29 checks passed (frozen,
rebuilt, levels, faults and record not applicable) in 11 min 3 s, and wrote
16 figures to ``runs/signoff.csv``. The run with ``--release`` passed with
nothing open:

::

  SIGNOFF PASS sundress_tpd_square: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are given in the table below, against release 1.4's (run 29).

====================================  ================  ================
Figure                                Release 2.0       Release 1.4
====================================  ================  ================
Setup slack, worst (func, slow)       +0.514 ns         +0.290 ns
Hold slack, worst (func, fast)        +0.067 ns         +0.053 ns
Power, workload, typical corner       90.92 mW          92.87 mW
Power, macro clocks counted           101.06 mW         103.01 mW
Static IR drop                        2.08 mV (0.17%)   1.88 mV (0.16%)
Clock latency, mean arrival (slow)    2.20 ns           2.05 ns
Register clock skew                   0.37 ns           0.80 ns
Port skew (at most 0.6)               0.19 ns           0.55 ns
Clock power                           6.14 mW           6.21 mW
Wire length                           2.71 m            3.25 m
Cell area                             732,321 um2       744,619 um2
Die                                   2,964,454 um2     2,943,900 um2
Pair period, latency (cycles)         6,281, 6,291      6,281, 6,291
====================================  ================  ================

The grid check passed 7 of 7 items, with every macro joined, and the IR
drop ran on the 176 VDD and 184 VSS feed points of
``signoff/power_sources_square.toml``. Sign-off's RTL check passed with 94
of 21,341 compare points resting on 20,000 random cycles, the counter's
``corrected_count`` bits among them, as on release 1.4. The mutants scored
93.3% (85% of control mutants, limits 85 and 70). The survivors 15, 29, 91,
96 and 102 are release 1.4's, caught by ``make mutant-proofs`` and ``make
ring-counter``.

The own scripts gave:

::

  signoff-scripts: passed: check-floorplan square-floorplan-bad clock-report scan-shift reset-xcheck
    loop-latency utilization power-corrected power-corrected-bad
  signoff-scripts: OPEN groute-overflow ...
  signoff-scripts: square: every own check passed but the open items of signoff/pending

The floorplan check held the square (0.998), the die area, the 47.9% start
utilization, the macros' places and pin faces, the channels, the ports'
sides, layers and order, and the chains (eight ``clk`` chains of 721
flip-flops and one ``ring_clk`` chain of 154). ``make REVISION=square
equiv`` found the placed netlist equivalent to the synthesized one, and
``make REVISION=square handoff`` wrote the views into
``build/handoff_square`` with 158 ports, 3 views and 0 faults.

The port windows were measured on the placed design by ``make
REVISION=square square-windows`` (``flow/square_windows.tcl``). Each
window's budget counts the ports on its edge and the nets of the macro pins
that face into it, against the tracks across its width on its edge's two
layers after the global route's adjustments. The cells that stand in a
window on a facing macro's 20 um pin strip are counted, and of those the
cells of another unit than the macro's own. The figures are given in the
table below.

======  ============  =====  =====  =========  ======  =====  ========  =======
Window  Width (um)    Ports  Bank   Nets       Tracks  Cells  On strip  Foreign
======  ============  =====  =====  =========  ======  =====  ========  =======
West    87.0          35     117    152        279     145    83        6
North   88.8          68     112    180        221     439    94        16
East    91.5          33     114    147        293     216    91        12
South   89.0          22     127    149        221     114    89        3
======  ============  =====  =====  =========  ======  =====  ========  =======

Every window holds its nets with 41 to 146 tracks to spare. The cells on
the pin strips are the facing bank's or LLR macro's own registers but for 3
to 16 a window, so the ring logic behind the north window and the output
stage behind the east window stand off the strips.

6. Constraints
==============

The derivative takes release 1.4's constraints (``constraints/lowpower/``)
and adds no exception. Their port budgets count from
``at_mean_arrival``, which the constraints measure on the layout being
timed, so on the square they count from its own mean arrival (2.20 ns for
``clk`` and 0.57 ns for ``ring_clk`` at the slow corner). No value in them
was derived from release 1.4's layout: the derates and uncertainties are
the limits', and the bounds of the crossings and resets are periods.

7. Extra DRC rules
==================

The kit's extra DRC rules are left out of every sign-off run of this size,
so they ran on a copy of the layout folder in a run of their own, as in
run 30:

::

  signoff run signoff/sundress_tpd_square.toml -j 4 -D decks=extra \
      -D layout=COPY_OF_build/flow_square/8_power --only drc --out OUT

It passed in 43 min 34 s with other runs on the machine, with 862 KLayout
rules run, 0 markers and 0 shapes of the database missing from the GDS:

::

  PASS  drc          3 of 3 items passed, 2610 s
        note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

8. Not run
==========

The own check ``square-workload-equal`` was added after this run; it ran in
run 34. The global-route overflow stays listed with the other levels' in
``signoff/pending``, and the density rules are left to the chip.
