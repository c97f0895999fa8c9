.. ===========================================================================
.. 10_metal_revision.rst
.. Metal revision laid out on release 1.0 and signed off
.. ===========================================================================

====================================================
Run 10: Metal Revision on Release 1.0's Spare Cells
====================================================

1. What was run
===============

The metal revision (``design_metal.json``, IDENT 0x7D03) was built with
``make signoff-metal`` on the flow of commit 17957fc. Commit dc4de48 then
moved the stage's own router commands into ``tools/``, and the stage rebuilt
the same DEF and netlist, byte for byte (DEF SHA-256 f9fe09d6...), so every
figure of this run holds for that flow too. Make rebuilt release
1.0's layout with ``make REVISION=drop eco`` (nothing had changed, so every
stage was current), checked its DEF and GDS against
``runs/10_release_1_0_layout.sha256``, synthesized the patched RTL as the
reference netlist, and ran the metal ECO stage (3 minutes, 8 threads). The
whole sign-off then took 9 minutes 42 seconds and the project's own scripts
about 4 minutes. The routed layout is shown below with the change's cells
(green) and nets (yellow) marked, over the die and around the register ring.

.. image:: ../doc/layout_routed_metal.png
   :width: 600

.. image:: ../doc/layout_metal_zoom.png
   :width: 600

2. Start
========

The checksums were written from the release commit's build of run 09 (a
clean checkout of 5fb0b8e) with ``scripts/layout_checksum.py``. The DEF is
hashed as it stands. The GDS is hashed with the dates of its library and
structure records set to zero, because the GDS writer stamps the time of the
run there: the GDS of run 09 and that of this tree differed in 984 bytes, all
in those dates, and hash equal with them zeroed. The check passed:

::

  layout_checksum: build/flow_drop/7_eco/6_final.def equals the recorded layout
  layout_checksum: build/flow_drop/7_eco/6_final.gds equals the recorded layout

``make REVISION=metal metal-start-bad`` moves one cell of the start by 1 nm
in a copy, and the check then fails as it must:

::

  layout_checksum: build/flow_metal/start_bad/6_final.def differs from the recorded layout (d522bf8948829d8f against ca9085523987d3ec)

3. Earlier trials, and the fixes
================================

Three trials came before this run:

* With every net left regular and the other nets marked ``dont_touch``, the
  router routed the change but moved the wires of 130 other nets, clock nets
  among them. The stage now holds every net outside the change as special
  wiring while it routes, and splices the change's wiring into the patched
  DEF. ``scripts/def_splice.py`` compares every other net's entry with
  release 1.0's.
* Nets that only gained a pin kept their wires at first, but with the
  design's full layer range set, one new net climbed to Metal5 and three old
  nets got new Via3 cuts or Metal4 wire. With the routing range set to Metal1
  to Metal3 every net of the change keeps to it, and the nine that had Metal4
  pieces are routed anew there.
* The first whole sign-off of the metal layout failed the ``electrical``
  check, because the change added a ninth load to ``net4010``, the buffered
  answer enable, against the library's fanout limit of 8:

  ::

    FAIL  electrical   13 of 19 items passed
    rebuffer4010/X                            8      9        (VIOLATED)

  The change now takes the answer enable ahead of that buffer (``_006_``,
  six loads before, seven now). A later run with ``--record`` failed the
  GDS comparisons of ``drc`` and ``lvs`` on a GDS left from before that fix,
  which the own scripts' rebuild of the layout had not renewed. This run
  rebuilt the GDS with the layout.

A later trial, made after this run and not adopted, tried to keep the nine
nets' Metal4 and Via3 shapes: their old wiring was held as fixed boxes of
their own nets while only the new branches were routed. The router then
counted 90 rule violations between those boxes and the held neighbours
(68 spacing, 20 shorts, 2 cut faults), where the same shapes as regular
wiring are clean, so the nets are routed anew on Metal1 to Metal3 and
Metal4 and Via3 change by removal.

Two spares were set aside by the stage itself, in its first two rounds,
because the router could not reach their pins past the held wires: the NOR2
``spare_41_3``, whose pin B lies under a Metal2 wire of a clock net, and the
NOR2 ``spare_42_3``, whose two pins could not both be entered:

::

  violation type: Short
        srcs: net:clknet_4_4__f_u_component_siso__0506_ net:eco_sat_r_1
        bbox = (1431.2600, 950.3150) - (1431.4600, 950.6050) on Layer Metal2
  violation type: Metal Spacing
        srcs: net:eco_sat_r_0 net:eco_sat_r_1
        bbox = (1692.6250, 957.9150) - (1692.7900, 958.1250) on Layer Metal1

4. The change
=============

The 19 gates of the change, their spares, places and loads with the
Manhattan distance from the spare, are given below, from ``make
REVISION=metal metal-report``.

::

  gate           type   spare           x um     y um  loads (distance um)
  ident_select   nand2  spare_54_2    1423.7   1185.0  spare_54_4/S (6)
  ident_term     mux2   spare_54_4    1430.6   1185.0  u_register_ring/u_ring_domain/_359_/C (173)
  sat_nand_0     nand2  spare_42_2    1695.4    958.2  spare_51_3/A (236)
  sat_nand_1     nand2  spare_41_2    1417.4    977.1  spare_51_3/B (250)
  sat_nand_2     nand2  spare_51_2    1565.8   1075.4  spare_54_3/A (249)
  sat_nand_3     nand2  spare_50_2    1287.8   1071.6  spare_54_3/B (252)
  sat_and_0      mux2   spare_51_4    1569.8   1075.4  spare_42_4/S (242)
  sat_and_1      mux2   spare_41_4    1415.3    962.0  spare_42_4/A1 (283)
  sat_and_2      mux2   spare_50_4    1291.9   1071.6  spare_31_4/S (481)
  sat_and_3      mux2   spare_52_4    1698.0   1071.6  spare_31_4/A1 (613)
  sat_nor_0      nor2   spare_51_3    1573.0   1071.6  spare_52_2/A (118)
  sat_nor_1      nor2   spare_54_3    1426.6   1185.0  spare_52_2/B (377)
  sat_and_4      mux2   spare_42_4    1698.5    962.0  spare_31_2/A (485)
  sat_and_5      mux2   spare_31_4    1428.7    727.6  spare_31_2/B (20)
  sat_nand_4     nand2  spare_52_2    1690.6   1071.6  spare_52_3/A (3)
  sat_nand_5     nand2  spare_31_2    1435.7    739.0  spare_52_3/B (591)
  sat_nor_2      nor2   spare_52_3    1693.9   1071.6  spare_43_2/A (244)
  sat_allow      nand2  spare_43_2    1828.3    962.0  spare_43_4/S (6)
  sat_gate       mux2   spare_43_4    1835.8    962.0  u_register_ring/u_core_domain/_0823_/A (233), u_register_ring/u_core_domain/_0824_/B (236)

The spare groups that the change uses are the following:

::

  group  31 at ( 1410.2,   737.1) um: sat_and_5, sat_nand_5
  group  41 at ( 1415.5,   956.3) um: sat_nand_1, sat_and_1
  group  42 at ( 1693.4,   963.9) um: sat_nand_0, sat_and_4
  group  43 at ( 1823.0,   960.1) um: sat_allow, sat_gate
  group  50 at ( 1278.2,  1069.7) um: sat_nand_3, sat_and_2
  group  51 at ( 1556.2,  1073.5) um: sat_nand_2, sat_and_0, sat_nor_0
  group  52 at ( 1685.3,  1066.0) um: sat_and_3, sat_nand_4, sat_nor_2
  group  54 at ( 1418.4,  1183.1) um: ident_select, ident_term, sat_nor_1

The nets that were routed, 19 new, 19 that gained a pin and 10 that lost one
(the used groups' tie nets, the pulse ``net13374`` and the term ``_038_``),
are given below with their wire on each layer. The splice check found the
other 47,869 nets equal to release 1.0's, and the change's nets add nothing
above Metal3. Nine nets lost Metal4 pieces and their Via3 cuts:

::

  net                                                  kind           um  wire by layer (um)
  spare_tie_54                                         rerouted       21  Metal2 6, Metal3 14
  u_register_ring/u_ring_domain/_006_                  extended       40  Metal1 2, Metal2 16, Metal3 22
  u_register_ring/u_ring_domain/_057_                  extended       70  Metal1 3, Metal2 31, Metal3 37
  eco_ident_select_n                                   new             5  Metal3 5
  u_register_ring/u_ring_domain/_038_                  rerouted      165  Metal2 91, Metal3 74
  eco_ident_term                                       new           173  Metal1 0, Metal2 94, Metal3 79
  spare_tie_42                                         rerouted       24  Metal1 2, Metal2 14, Metal3 7
  u_register_ring/u_core_domain/failed_count[0]        extended      116  Metal1 36, Metal2 25, Metal3 56
  u_register_ring/u_core_domain/failed_count[1]        extended      133  Metal2 32, Metal3 101
  eco_sat_n1_0                                         new           236  Metal2 112, Metal3 124
  spare_tie_41                                         rerouted       39  Metal1 2, Metal2 19, Metal3 18
  u_register_ring/u_core_domain/failed_count[2]        extended      113  Metal1 1, Metal2 33, Metal3 79
  u_register_ring/u_core_domain/failed_count[3]        extended      139  Metal2 60, Metal3 79
  eco_sat_n1_1                                         new           262  Metal1 2, Metal2 98, Metal3 162
  spare_tie_51                                         rerouted       29  Metal1 2, Metal2 6, Metal3 21
  u_register_ring/u_core_domain/failed_count[4]        extended      185  Metal2 68, Metal3 117
  u_register_ring/u_core_domain/failed_count[5]        extended      200  Metal1 7, Metal2 56, Metal3 136
  eco_sat_n1_2                                         new           256  Metal1 0, Metal2 114, Metal3 142
  spare_tie_50                                         rerouted       39  Metal1 4, Metal2 11, Metal3 24
  u_register_ring/u_core_domain/failed_count[6]        extended      267  Metal1 0, Metal2 57, Metal3 210
  u_register_ring/u_core_domain/failed_count[7]        extended      245  Metal1 9, Metal2 43, Metal3 194
  eco_sat_n1_3                                         new           254  Metal2 114, Metal3 140
  u_register_ring/u_core_domain/failed_count[8]        extended      135  Metal1 0, Metal2 35, Metal3 99
  u_register_ring/u_core_domain/failed_count[13]       extended      141  Metal2 39, Metal3 102
  eco_sat_p1_0                                         new           239  Metal1 0, Metal2 113, Metal3 126
  u_register_ring/u_core_domain/failed_count[9]        extended      178  Metal1 0, Metal2 107, Metal3 70
  u_register_ring/u_core_domain/failed_count[10]       extended      203  Metal2 126, Metal3 76
  eco_sat_p1_1                                         new           305  Metal1 53, Metal2 23, Metal3 229
  u_register_ring/u_core_domain/failed_count[11]       extended      270  Metal1 1, Metal2 53, Metal3 215
  u_register_ring/u_core_domain/failed_count[12]       extended      248  Metal2 41, Metal3 207
  eco_sat_p1_2                                         new           547  Metal2 351, Metal3 196
  spare_tie_52                                         rerouted       22  Metal1 7, Metal2 8, Metal3 7
  u_register_ring/u_core_domain/failed_count[14]       extended      293  Metal2 30, Metal3 263
  u_register_ring/u_core_domain/failed_count[15]       extended      287  Metal1 0, Metal2 37, Metal3 249
  eco_sat_p1_3                                         new           723  Metal1 0, Metal2 355, Metal3 368
  eco_sat_q_0                                          new           119  Metal1 0, Metal2 1, Metal3 118
  eco_sat_q_1                                          new           380  Metal2 114, Metal3 266
  eco_sat_q_2                                          new           635  Metal2 248, Metal3 387
  spare_tie_31                                         rerouted       33  Metal1 2, Metal2 12, Metal3 18
  eco_sat_q_3                                          new            22  Metal1 1, Metal2 12, Metal3 9
  eco_sat_r_0                                          new             4  Metal1 1, Metal2 3
  eco_sat_r_1                                          new           702  Metal2 344, Metal3 357
  eco_saturated                                        new           244  Metal2 110, Metal3 134
  spare_tie_43                                         rerouted       32  Metal1 2, Metal2 21, Metal3 9
  u_register_ring/u_core_domain/_0154_                 extended      398  Metal1 1, Metal2 49, Metal3 349
  eco_count_allow                                      new             6  Metal3 6
  net13374                                             rerouted      233  Metal2 11, Metal3 223
  eco_failed_pulse                                     new           245  Metal2 22, Metal3 224
  all                                                               9656  Metal1 142, Metal2 3364, Metal3 6150
  removed above Metal3: Metal4 9 pieces, Via3 18 cuts

The masks follow from these figures and from the frozen check, which found
the base layers (every cell, fill included, in the same place with the same
master), the pins, their order, the outline and the masks Metal5, Via4,
TopVia1 and TopMetal1 unchanged against release 1.0 in the sign-off run.

A probe of the frozen check alone, on a copy of the configuration that named
every metal and via layer, showed where the change lies (lines shortened):

::

  fail layer/Metal1: 41 changes: eco_count_allow (Via1_XY new at 1828.32 962.22), ...
  fail layer/Via1: 41 changes: ...
  fail layer/Metal2: 48 changes: ...
  fail layer/Via2: 47 changes: ...
  fail layer/Metal3: 47 changes: ...
  fail layer/Via3: 9 changes: u_register_ring.u_core_domain._0154_ (Via3_XY gone from 1597.44 974.82), ...
  fail layer/Metal4: 9 changes: ...
  pass layer/Via4: 0 changes
  pass layer/Metal5: 0 changes
  pass layer/TopVia1: 0 changes
  pass layer/TopMetal1: 0 changes
  pass layer/TopVia2: 0 changes
  pass layer/TopMetal2: 0 changes

The configuration's frozen table names the six unchanged masks, TopVia2 and
TopMetal2 among them since the probe (the block draws nothing on them), and
the masks are therefore the following:

======================================================  ========================
Masks                                                   Against release 1.0
======================================================  ========================
Base layers                                             unchanged
Metal1, Via1, Metal2, Via2, Metal3                      changed
Via3, Metal4                                            changed by removal alone
Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2    unchanged
======================================================  ========================

The spares left are 110 inverters, 47 NAND2, 52 NOR2, 47 multiplexers, 55
flip-flops and 55 tie cells, of which 56, 25, 28, 25, 28 and 28 stand in the
SISO region (``build/flow_metal/reports/metal_spares.rpt``).

5. Results
==========

The sign-off run passed every check that applies:

::

  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  frozen       8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  electrical   19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 93 of 20867 compare points rest on 20000 random cycles
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        11 of 11 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS sundress_tpd_metal: 31 passed; not applicable: rebuilt, levels, faults

The release bars were then run on the same layout with ``signoff run
signoff/sundress_tpd_metal.toml --release`` (10 minutes):

::

  SIGNOFF PASS sundress_tpd_metal: 31 passed; not applicable: rebuilt, levels, faults

``make REVISION=metal handoff`` wrote release 1.1's views, and their check
passed (158 ports, 3 views, 0 faults). The abstract holds release 1.0's
lines, in another order, and the scan chain list equals release 1.0's.

The equivalence check proved all 5,764 registers' next states, the 67
outputs and the 3,120 macro inputs of the changed layout equal to the
synthesized patched RTL. The goals hold ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` at 0 and ``nets_rerouted`` at 48. The
figures are compared with release 1.0 (run 07) in the table below.

====================================  ==================  ==================
Figure                                Release 1.0 (07)    Release 1.1 (10)
====================================  ==================  ==================
Setup slack, func, slow / typ / fast  +0.105 / +1.306 /   +0.106 / +1.306 /
                                      +1.618 ns           +1.618 ns
Hold slack, func, fast / slow         +0.035 / +0.239 ns  +0.035 / +0.238 ns
Setup / hold slack, shift             +3.007 / +0.035 ns  +3.002 / +0.035 ns
Power, workload                       108.0 mW            108.0 mW
Static IR drop, VDD / VSS             1.73 / 1.94 mV      1.73 / 1.94 mV
Wire length                           3.211 m             3.219 m
Cells placed                          47,516              47,516
Router markers, DRC, LVS              0, clean, clean     0, clean, clean
Coverage, lines and branches          100%, 99.4%         100%, 99.4%
Mutants caught, all and control       96.7%, 85%          96.7%, 85%
Pair period and latency               6,281 and 6,291     6,281 and 6,291
====================================  ==================  ==================

The slack of the change's own paths on the sign-off parasitics, one corner a
session (``flow/metal_paths.tcl``), is given below. The worst setup path runs
from a count bit through the tree, ``sat_allow`` and ``sat_gate`` into the
carry chain and ends at ``failed_count[15]`` with +1.169 ns at the slow
corner. The worst hold path ends through ``sat_gate`` with +0.372 ns at the
fast corner.

::

  slow corner (1.08 V, 125 C)
  # gate         spare          setup_ns    hold_ns  worst setup endpoint
    ident_select spare_54_2       26.777      1.784  u_register_ring/u_ring_domain/ring_out_data[0]$_DFF_P_/D
    ident_term   spare_54_4       25.379      1.653  u_register_ring/u_ring_domain/ring_out_data[0]$_DFF_P_/D
    sat_nand_0   spare_42_2        2.600      1.740  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nand_1   spare_41_2        2.644      1.770  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nand_2   spare_51_2        2.395      2.033  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nand_3   spare_50_2        2.302      2.084  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_and_0    spare_51_4        1.344      2.997  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_and_1    spare_41_4        1.169      3.110  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_and_2    spare_50_4        1.427      2.872  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_and_3    spare_52_4        1.385      2.967  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nor_0    spare_51_3        2.600      1.740  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nor_1    spare_54_3        2.302      2.033  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_and_4    spare_42_4        1.169      2.997  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_and_5    spare_31_4        1.385      2.872  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nand_4   spare_52_2        2.302      1.740  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nand_5   spare_31_2        1.169      2.872  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nor_2    spare_52_3        1.169      1.740  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_allow    spare_43_2        1.169      1.566  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_gate     spare_43_4        1.169      1.278  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D

  fast corner (1.32 V, -40 C)
  # gate         spare          setup_ns    hold_ns  worst setup endpoint
    ident_select spare_54_2       28.654      0.645  u_register_ring/u_ring_domain/ring_out_data[0]$_DFF_P_/D
    ident_term   spare_54_4       28.144      0.549  u_register_ring/u_ring_domain/ring_out_data[0]$_DFF_P_/D
    sat_nand_0   spare_42_2        6.026      0.607  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nand_1   spare_41_2        6.073      0.620  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nand_2   spare_51_2        5.987      0.707  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nand_3   spare_50_2        5.962      0.719  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_and_0    spare_51_4        5.573      1.087  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_and_1    spare_41_4        5.509      1.127  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_and_2    spare_50_4        5.608      1.036  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_and_3    spare_52_4        5.583      1.077  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nor_0    spare_51_3        6.026      0.607  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nor_1    spare_54_3        5.962      0.707  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_and_4    spare_42_4        5.509      1.087  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_and_5    spare_31_4        5.583      1.036  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nand_4   spare_52_2        5.962      0.607  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nand_5   spare_31_2        5.509      1.036  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_nor_2    spare_52_3        5.509      0.607  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_allow    spare_43_2        5.509      0.549  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D
    sat_gate     spare_43_4        5.509      0.372  u_register_ring/u_core_domain/failed_count[15]$_DFF_PP0_/D

The project's own scripts passed: scan shift through the 9 chains of 122 to
706 flops of release 1.0 on the changed netlist, four-state reset on the RTL
and the changed netlist, loop delay 15 (x) and 11 (y, z) cycles, utilization
48.09% at the start of placement, the clock report at both corners,
``ring-saturation`` (51 checks) and ``ring-saturation-bad`` (10 misses on the
final revision's RTL). ``groute-overflow`` reads release 1.0's global route,
whose wiring the revision keeps, and stays open at 999 tracks. The clock
report gives the figures below, within 7 ps of release 1.0's.

===============================  ==========  ==========
Figure                           Slow        Fast
===============================  ==========  ==========
``clk`` insertion, mean          2.647 ns    1.152 ns
``clk`` insertion, range         2.360 to    1.029 to
                                 3.075 ns    1.340 ns
Skew at the port registers       0.215 ns    0.109 ns
Macro clock advance              0.655 ns    0.279 ns
``ring_clk`` insertion           0.505 to    0.216 to
                                 0.512 ns    0.221 ns
===============================  ==========  ==========

6. Not run
==========

The kit's extra DRC rules and its density rules were left out, as for
release 1.0 (``decks.extra_rules = false``, no metal fill). The cases of the
held count need 65,535 failing frames, which no top-level run reaches in the
time that sign-off gives its testbench (a pair fails at most two frames in
6,400 cycles), so they run in the unit testbench of the register ring on the
RTL alone. On the changed netlist they are covered by proof, not by
simulation: the ``equiv`` check proved every register of the changed layout
against the synthesized patched RTL, and the ``rtl`` check proved the 16
``failed_count`` registers and ``ring_out_data[0]`` against the patched RTL
itself (none of them is among the 93 points left to random cycles in
``rtl/points.txt``). A mutant of the saturation logic
would survive sign-off's mutant check, which runs the top-level testbench
alone; ``ring-saturation`` catches it.

7. Worst paths
==============

The tables below were generated by ``scripts/worst_paths.py`` from the timing
reports of the sign-off run in ``build/signoff/full_metal``. The report gives
the five worst paths of every path group, so the five worst of a mode are
among them. They are listed worst first, with their number in the report, and
slack is in ns as the report prints it.

The five worst setup paths of the func mode at the slow corner (1.08 V, 125 C)
are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 24 24 8 10 28

   * - No.
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Clocks
     - What it does
   * - 11 of 20
     - ``u_access_crossbar/tag_row_q[20]$_DFF_P_``
     - ``u_access_crossbar/siso_extrinsic_b[39]$_DFFE_PP_``
     - 0.1056
     - clk to clk
     - Crossbar pipeline from the tag_row_q register into the extrinsic B output register.
   * - 12 of 20
     - ``u_access_crossbar/tag_row_q[21]$_DFF_P_``
     - ``u_cube_store/a_data_q[20]$_DFFE_PP_``
     - 0.1298
     - clk to clk
     - The crossbar's tag_row_q register into the cube store's bank 2 port A channel data register.
   * - 13 of 20
     - ``u_access_crossbar/tag_row_q[21]$_DFF_P_``
     - ``u_access_crossbar/siso_channel[56]$_DFFE_PP_``
     - 0.1720
     - clk to clk
     - Crossbar pipeline from the tag_row_q register into the channel output register.
   * - 14 of 20
     - ``u_access_crossbar/tag_row_q[20]$_DFF_P_``
     - ``u_access_crossbar/siso_extrinsic_a[39]$_DFFE_PP_``
     - 0.2277
     - clk to clk
     - Crossbar pipeline from the tag_row_q register into the extrinsic A output register.
   * - 15 of 20
     - ``u_access_crossbar/tag_valid_q[2]$_DFF_PP0_``
     - ``u_access_crossbar/half0_q[187]$_DFFE_PP_``
     - 0.2624
     - clk to clk
     - Crossbar pipeline from the tag_valid_q register into the half0_q register.

The report gives the worst setup path of the func mode as follows.

::

  Startpoint: u_access_crossbar/tag_row_q[20]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_access_crossbar/siso_extrinsic_b[39]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max
  ...
                                          0.1056   slack (MET)

The five worst setup paths of the shift mode at the slow corner (1.08 V, 125
C) are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 24 24 8 10 28

   * - No.
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Clocks
     - What it does
   * - 1 of 20
     - ``rst_n``
     - ``u_cube_store/a_enable_q[4]$_DFF_PP0_``
     - 3.0021
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 4 port A enable register (recovery), with the synchronizer bypassed by test_mode.
   * - 2 of 20
     - ``rst_n``
     - ``u_cube_store/b_enable_q[4]$_DFF_PP0_``
     - 3.0022
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 4 port B enable register (recovery), with the synchronizer bypassed by test_mode.
   * - 3 of 20
     - ``rst_n``
     - ``u_cube_store/a_write_q[4]$_DFF_PP0_``
     - 3.0195
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 4 port A write register (recovery), with the synchronizer bypassed by test_mode.
   * - 4 of 20
     - ``rst_n``
     - ``u_cube_store/b_enable_q[3]$_DFF_PP0_``
     - 4.0380
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 3 port B enable register (recovery), with the synchronizer bypassed by test_mode.
   * - 5 of 20
     - ``rst_n``
     - ``u_cube_store/a_write_q[3]$_DFF_PP0_``
     - 4.0397
     - clk to clk
     - Reset port rst_n into the reset of the cube store's bank 3 port A write register (recovery), with the synchronizer bypassed by test_mode.

The report gives the worst setup path of the shift mode as follows.

::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_cube_store/a_enable_q[4]$_DFF_PP0_
            (recovery check against rising-edge clock clk)
  Path Group: asynchronous
  Path Type: max
  ...
                                          3.0021   slack (MET)

The five worst hold paths of the func mode at the fast corner (1.32 V, -40 C)
are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 24 24 8 10 28

   * - No.
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Clocks
     - What it does
   * - 6 of 15
     - ``u_component_siso/u_hamming_siso/tag[3][11]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/tag_2[11]$_DFF_P_``
     - 0.0347
     - clk to clk
     - Scan chain 5 link from the Hamming SISO's tag register into the parity SISO's tag_2 register.
   * - 7 of 15
     - ``u_component_siso/u_hamming_siso/through[2][0][0][7]$_DFF_P_``
     - ``u_cube_store/a_address_q[39]$_DFFE_PP_``
     - 0.0355
     - clk to clk
     - Scan chain 2 link from the Hamming SISO's through register into the cube store's bank 4 port A address register.
   * - 8 of 15
     - ``u_component_siso/u_hamming_siso/tag[6][1]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/channel_sign_2[12]$_DFF_P_``
     - 0.0364
     - clk to clk
     - Scan chain 5 link from the Hamming SISO's tag register into the parity SISO's channel_sign_2 register.
   * - 9 of 15
     - ``u_component_siso/u_hamming_siso/tag[2][11]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/tag_1[11]$_DFF_P_``
     - 0.0377
     - clk to clk
     - Scan chain 5 link from the Hamming SISO's tag register into the parity SISO's tag_1 register.
   * - 10 of 15
     - ``u_component_siso/u_hamming_siso/magnitude[6][1][1]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/apriori_1[8]$_DFF_P_``
     - 0.0387
     - clk to clk
     - Scan chain 3 link from the Hamming SISO's magnitude register into the parity SISO's apriori_1 register.

The report gives the worst hold path of the func mode as follows.

::

  Startpoint: u_component_siso/u_hamming_siso/tag[3][11]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_component_siso/u_parity_siso/tag_2[11]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min
  ...
                                          0.0347   slack (MET)

The five worst hold paths of the shift mode at the fast corner (1.32 V, -40 C)
are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 24 24 8 10 28

   * - No.
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Clocks
     - What it does
   * - 6 of 15
     - ``u_component_siso/u_hamming_siso/tag[3][11]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/tag_2[11]$_DFF_P_``
     - 0.0347
     - clk to clk
     - Scan chain 5 link from the Hamming SISO's tag register into the parity SISO's tag_2 register.
   * - 7 of 15
     - ``u_component_siso/u_hamming_siso/through[2][0][0][7]$_DFF_P_``
     - ``u_cube_store/a_address_q[39]$_DFFE_PP_``
     - 0.0355
     - clk to clk
     - Scan chain 2 link from the Hamming SISO's through register into the cube store's bank 4 port A address register.
   * - 8 of 15
     - ``u_component_siso/u_hamming_siso/tag[6][1]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/channel_sign_2[12]$_DFF_P_``
     - 0.0364
     - clk to clk
     - Scan chain 5 link from the Hamming SISO's tag register into the parity SISO's channel_sign_2 register.
   * - 9 of 15
     - ``u_component_siso/u_hamming_siso/tag[2][11]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/tag_1[11]$_DFF_P_``
     - 0.0377
     - clk to clk
     - Scan chain 5 link from the Hamming SISO's tag register into the parity SISO's tag_1 register.
   * - 10 of 15
     - ``u_component_siso/u_hamming_siso/magnitude[6][1][1]$_DFF_P_``
     - ``u_component_siso/u_parity_siso/apriori_1[8]$_DFF_P_``
     - 0.0387
     - clk to clk
     - Scan chain 3 link from the Hamming SISO's magnitude register into the parity SISO's apriori_1 register.

The report gives the worst hold path of the shift mode as follows.

::

  Startpoint: u_component_siso/u_hamming_siso/tag[3][11]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_component_siso/u_parity_siso/tag_2[11]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min
  ...
                                          0.0347   slack (MET)
