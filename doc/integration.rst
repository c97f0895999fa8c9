.. ===========================================================================
.. integration.rst
.. Integration notes of the SUNDRESS-TPD block
.. ===========================================================================

===================================
SUNDRESS-TPD Integration Notes
===================================

SUNDRESS-TPD is delivered as a hardened block (``sundress_tpd``) on IHP
SG13G2. It is implemented flat, contains ten SRAM macros and two clock
domains, and is signed off at the slow, fast and typical corners (run 05).
The chip places it as a black box from its abstract and times it from its
Liberty views.

1. Hand-off
===========

1.1 Contents
------------

``make handoff`` writes the views into ``build/handoff/`` in about 15 s.
They are listed in the table below.

====================================  =========================================
File                                  Contents
====================================  =========================================
``sundress_tpd.gds``                  signed-off layout, cells and macros merged
``sundress_tpd.lef``                  abstract: size, pins, blockages
``sundress_tpd.v``                    final netlist without supply pins
``sundress_tpd_slow_1p08V_125C.lib``  timing view, slow corner
``sundress_tpd_fast_1p32V_m40C.lib``  timing view, fast corner
``sundress_tpd_typ_1p20V_25C.lib``    timing view, typical corner
``sundress_tpd_<corner>.spef``        extracted parasitics of each corner
``sdc/func.sdc``, ``sdc/shift.sdc``   the block's own constraints by mode
``sdc/crossings.sdc``                 crossing bounds, read by ``func.sdc``
``sdc/<mode>.written.sdc``            each mode's constraints as the timer
                                      reads them on the final layout
``check.log``                         result of the view check (section 1.3)
====================================  =========================================

1.2 Build
---------

The views are written from the signed-off layout and the SPEF that sign-off
extracted from it. ``make handoff`` never rebuilds the layout, so
``make signoff`` must have passed first. The sign-off run that supplies the
SPEF is set by ``HANDOFF_SPEF_DIR`` and is that of ``make signoff`` by
default.

Each timing view is written in a session of its own, with only that
corner's cell and macro libraries loaded, because a session with several
corners writes the slow clock-to-output into every view. The functional
constraints are read with the clock trees built, so the port budgets count
from the mean clock arrival at the registers. The port driving cells are
left out for the views, because the view would otherwise add the driver's
delay to every arc. The views therefore describe the functional mode only.
Shift timing is covered by the block's own sign-off.

The abstract blocks Metal1 to Metal5 over the whole die. TopMetal1 carries
only the supply pins, so it is not blocked.

1.3 Checks
----------

``make handoff`` fails unless the checks in the table below pass.

=================================  ============================================
Check                              Rule
=================================  ============================================
Pins of the abstract               same names and directions as the netlist's
                                   ports
Supply pins                        one power and one ground pin, on TopMetal1
                                   alone
Blockages                          Metal1 to Metal5
Size                               the abstract's size equals the die
Pins of each timing view           same names and directions as the netlist's
                                   ports
Arcs of each timing view           ``clk`` and ``ring_clk`` are clocks; every
                                   clocked input has setup and hold arcs
                                   (setup only for ``rst_n`` and
                                   ``ring_rst_n``), every output a clock-to-
                                   output arc
=================================  ============================================

``scan_en`` and ``test_mode`` carry no arcs, because they are held at 0 in
the functional mode.

2. Outline and pins
===================

The die is 2,163.36 um by 1,360.80 um (2.944 mm2), with a core of 2,143.20 um
by 1,338.12 um. The pins lie on the die edge, in the block's unrotated
orientation, as given in the table below.

==========  ========  ==================================================  =======================
Edge        Layer     Ports                                               Span (um)
==========  ========  ==================================================  =======================
West        Metal3    ``llr_in_*``                                        y 925.2 to 961.3
East        Metal3    ``hd_out_*``                                        y 254.8 to 435.4
North       Metal4    ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,         x 1,398.1 to 1,467.3
                      ``ring_out_*``
South       Metal4    ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,      x 1,391.4 to 1,466.3
                      ``scan_in``, ``scan_out``
==========  ========  ==================================================  =======================

3. Supplies
===========

The block has one supply net and one ground net. Their pins are the upright
TopMetal1 straps of its grid, 2.2 um wide at a pitch of 75.6 um per net, given
in the table below with their centres.

=======  ======  ===============================  ===============  ======================
Pin      Use     Straps, y (um)                   x (um)           Macro pins joined
=======  ======  ===============================  ===============  ======================
``VDD``  power   28, 11.12 to 1,349.68            61.48 to         ``VDD!``, ``VDDARRAY!``
                                                  2,102.68
                 2, 445.41 to 915.39, in the      17.42 and
                 channels beside the middle row   2,149.22
``VSS``  ground  29, 11.12 to 1,349.68 (10.71     23.68 to         ``VSS!``
                 to 1,350.09 at x = 1,460.08)     2,140.48
=======  ======  ===============================  ===============  ======================

The chip must join the straps from its own TopMetal2 straps, with TopVia2
cuts at every crossing of the same net. The block is verified with the chip
grid given in the table below, and a grid of wider or closer straps serves as
well.

==========================  ===============================================
Figure                      Assumed chip grid
==========================  ===============================================
Layer and direction         TopMetal2, horizontal, across the whole block
Strap width                 10 um
Pitch per net               200 um, VSS and VDD alternating every 100 um
First strap, y (um)         VSS at 30.4, VDD at 130.4
Feed points                 200 on VDD and 203 on VSS, listed in
                            ``signoff/power_sources.toml``
==========================  ===============================================

The static drop limit of 3% per rail (36 mV at 1.20 V) is shared between the
chip and the block. The chip takes 2% (24 mV) from its pads to the TopVia2
cuts on the block's straps, and the assumed TopMetal2 straps use 5.7 mV of
it across the block at the final revision's current (specification, section
7.2). The block takes 1% (12 mV). Its own static drop, computed by sign-off
at the typical supply of 1.20 V with the feed points above, is given in the
table below for both revisions (flow run of commit 7bac921).

=========  =========  ===============  ===============  ===========
Revision   Power      VDD worst drop   VSS worst drop   Block share
=========  =========  ===============  ===============  ===========
Base       107.0 mW   2.69 mV (0.22%)  1.52 mV (0.13%)  12 mV
Final      108.0 mW   1.72 mV (0.14%)  1.51 mV (0.13%)  12 mV
=========  =========  ===============  ===============  ===========

The power is that of the testbench's workload. Every worst point lies within
20 um of the pin edge of ``u_bank_4`` or ``u_bank_6``, among clock buffers.

4. Clocks and resets
====================

4.1 Clocks
----------

The chip must provide the clocks given in the table below. The two clocks
are asynchronous to each other in the functional mode, and every crossing is
synchronized inside the block.

=============  =========  =========  ==============================================
Clock          func       shift      Insertion delay, slow / fast corner (ns)
=============  =========  =========  ==============================================
``clk``        8.47 ns    20 ns      1.18 to 2.29 / 0.52 to 1.09
``ring_clk``   50 ns      20 ns      0.29 to 0.30 / 0.13 to 0.14
=============  =========  =========  ==============================================

The insertion delays are the timing views' shortest and longest clock tree
paths at zero input slew. The ``clk`` range covers the registers and the
SRAM clock pins, which are advanced against the registers by 0.60 ns at the
slow corner and 0.26 ns at the fast corner. Setup uncertainty
is 0.25 ns and hold uncertainty 0.05 ns in both modes.

4.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are active low and asynchronous to both clocks, and each enters only the
first stage of its domain's reset synchronizer. The chip must meet the rules
in the table below.

===========================  =====================================================
Rule                         Value
===========================  =====================================================
Clock during reset           the domain's clock must run, because assertion and
                             release are both synchronized
Shortest reset pulse         510 ns for either reset
Wire bound from the port     one period of its domain (8.47 ns and 50 ns)
Order of the two resets      free; each domain can be reset alone
===========================  =====================================================

A domain is in reset from the second rising edge of its clock after the
input falls, and the logic acts again from the third edge after it rises.
In ``test_mode`` the synchronizers are bypassed.

5. Port budgets
===============

The functional-mode budgets of the ports are given in the table below. They
are the delays that the chip may take outside the block, and they count from
the block's mean clock arrival at its registers, so the chip's clock
insertion to the block's clock pin is not part of them. Every minimum delay
is 0 ns.

=============================================  =========  =====================
Ports                                          Clock      Budget outside (ns)
=============================================  =========  =====================
``llr_in_valid``, ``llr_in_first``,            ``clk``    input 3.8
``llr_in_data``
``llr_in_ready``                               ``clk``    output 3.8
``hd_out_valid``, ``hd_out_data``              ``clk``    output 4.2
``ring_in_valid``, ``ring_in_data``            ring_clk   input 20.0
``ring_out_valid``, ``ring_out_data``          ring_clk   output 20.0
``scan_in[7:0]``, ``scan_out[7:0]``            ``clk``    6.0 in and out
``scan_in[8]``, ``scan_out[8]``                ring_clk   6.0 in and out
``rst_n``, ``ring_rst_n``                      none       see section 4.2
``scan_en``, ``test_mode``                     none       held at 0
=============================================  =========  =====================

The constraints assume a driver of the strength of ``sg13g2_buf_4`` on every
input and loads of 10 fF (20 fF on ``hd_out_*``) on the outputs.

6. Scan
=======

Scan is full, with the chains given in the table below. They were stitched by
location after a first placement, hold from 90 to 603 flops each, and none
ends on the first stage of a synchronizer.

=========  ================  =================  ============
Chains     Input             Output             Clock
=========  ================  =================  ============
0 to 7     ``scan_in[7:0]``  ``scan_out[7:0]``  ``clk``
8          ``scan_in[8]``    ``scan_out[8]``    ``ring_clk``
=========  ================  =================  ============

In the shift mode ``scan_en`` and ``test_mode`` are both 1 and both clocks
run at 20 ns. ``test_mode`` enables every clock gate and bypasses the reset
synchronizers, and the SRAM enables are held low while ``scan_en`` is high.
Both must be held at 0 in the functional mode. The chip may join the block's
chains to its own, or bring them to pins of their own.

7. Macros
=========

The block contains the ten SRAM macros given in the table below. They are
covered by the abstract's blockages, and the merged GDS holds their layouts.

===================================  =====  ======================================
Macro                                Count  Instances
===================================  =====  ======================================
``RM_IHPSG13_2P_512x32_c2_bm_bist``  10     ``u_bank_0`` to ``u_bank_7`` (cube
                                            store), ``u_llr_ram_0`` and
                                            ``u_llr_ram_1`` (input buffer)
===================================  =====  ======================================

Each is 685.49 um by 219.77 um and two-port, with 512 words of 32 bits.
Their built-in self-test ports are tied off, so the block gives no access
to it.

8. Points for the chip
======================

The points in the table below must be confirmed or settled at the chip
level.

================================  ============================================
Point                             What must be confirmed
================================  ============================================
Hamming position order            The transmitter's encoder must use the
                                  position order of the x rows given in the
                                  specification (section 1.1): position x
                                  has the check column {1, x[3], x[2], x[1],
                                  x[0]}, with parity at x = 0, 1, 2, 4 and 8.
                                  Another order would decode wrongly, and
                                  the block cannot detect it.
Supply feed                       every TopMetal1 strap is joined, and the
                                  chip's own drop leaves the block within 3%
Clock insertion                   the chip balances its clocks to the
                                  insertion delays of section 4.1
Scan order                        the chain contents are the flow's chain
                                  list, which is not part of the hand-off
Shift timing                      the views cover the functional mode only
================================  ============================================
