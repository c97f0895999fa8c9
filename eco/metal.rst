.. ===========================================================================
.. metal.rst
.. Metal revision of SUNDRESS-TPD
.. ===========================================================================

==============================
SUNDRESS-TPD Metal Revision
==============================

The metal revision (release 1.1, IDENT 0x7D03) holds FAILED_FRAMES at 0xFFFF
until a CLEAR or a core reset, where release 1.0 wraps it (specification
section 11). It changes release 1.0's routed layout in the metal and via
layers alone, on the spare cells that release 1.0 placed: no cell is added,
removed, moved or resized, and every net outside the change keeps its wiring.
It is built with ``REVISION=metal`` and signed off as ``sundress_tpd_metal``.

1. RTL
======

``eco/metal.patch`` changes two units of the final revision. Make copies the
final revision's units, as ``design_drop.json`` lists them, to
``build/metal/rtl`` and applies the patch there, and ``design_metal.json``
lists the patched copy. ``rtl/`` and ``rtl/drop/`` stay as released. The
changes are given in the table below.

======================  =====================================================
Unit                    Change
======================  =====================================================
``register_ring_core``  The increment of ``failed_count`` takes the failing
                        frame only while the count is below 0xFFFF. The clear
                        branch still loads the frame of its own cycle.
``register_ring_node``  IDENT reads 0x7D03.
======================  =====================================================

The patched RTL is synthesized as the reference netlist of the layout, which
sign-off's equivalence check compares with the changed layout.

2. Gate-level change
====================

The change is written by hand in ``eco/metal_change.tcl`` against release
1.0's routed netlist, in the spare cell types alone. A 2-to-1 multiplexer
whose input A0 stays on its group's tie-low net serves as an AND gate. The
gates are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Gates
     - Cells
     - Function
   * - ``sat_nand_0`` to ``sat_nand_5``, ``sat_and_0`` to ``sat_and_5``,
       ``sat_nor_0`` to ``sat_nor_2``
     - 15
     - tree of two-input gates that is high when the 16 bits of
       ``failed_count`` are all 1
   * - ``sat_allow``
     - 1
     - NAND of the tree and the inverted CLEAR of the cycle (``_0154_``)
   * - ``sat_gate``
     - 1
     - AND of the failing-frame pulse ``net13374`` and that NAND, which takes
       over the pulse's two loads (bit-0 XNOR ``_0823_``, carry AND
       ``_0824_``)
   * - ``ident_select``
     - 1
     - NAND of the node's answer enable ``_006_`` and the existing decode of
       address 0x00 (``_057_``)
   * - ``ident_term``
     - 1
     - AND of that NAND with the active-low term ``_038_``, which takes over
       its load on the NAND4 ``_359_`` ahead of ``ring_out_data[0]``

In a CLEAR cycle the NAND ``sat_allow`` is high, so the gated pulse equals
the pulse and the clear branch loads it as before (design review finding
18). The answer enable is taken ahead of its buffer ``net4010``, which
already drives eight loads, the library's fanout limit. ``_038_`` is the
term chosen because its wiring lies on Metal1 to Metal3.

3. Flow
=======

The stages of ``make REVISION=metal eco`` are given in the table below.

=========================  ===================================================
Stage                      Action
=========================  ===================================================
Start                      ``make REVISION=drop eco`` rebuilds release 1.0
                           from the committed files, and
                           ``scripts/layout_checksum.py`` stops the flow
                           unless its DEF and GDS equal the checksums of the
                           release commit's build in
                           ``runs/10_release_1_0_layout.sha256``. The GDS is
                           hashed with its record dates set to zero.
Spares                     ``flow/metal_eco.tcl`` gives each gate the free
                           spare of its type nearest to the mean of the
                           drivers of its inputs, the loads that it takes over
                           and the gates placed before it, disconnects the
                           used inputs from the tie net and connects the nets.
Routing                    Every other signal net is made special, with its
                           wires as fixed boxes, and only the change's nets
                           are routed, on Metal1 to Metal3, with antennas
                           cured by metal bridges alone. A spare whose pins
                           the router cannot reach past the held wires is set
                           aside, and the round is repeated without it.
Splice                     ``scripts/def_splice.py`` writes the patched DEF
                           with the change's nets from the router's DEF. It
                           fails unless every other net's entry equals release
                           1.0's and the change's nets add nothing above
                           Metal3.
Checks and views           ``flow/metal_final.tcl`` counts routing and antenna
                           violations on the spliced layout (both must be 0),
                           reports the spares left by region and writes the
                           database and netlist. The GDS is merged as for the
                           other revisions.
=========================  ===================================================

The router moves neighbouring wires and clock trunks when it works on a
routed design, which in a first trial changed 130 nets outside the change,
clock nets among them. Holding every other net as special wiring keeps them
exactly, and the splice check proves it net by net.

A net of the change that had wires on Metal4 is routed anew on Metal1 to
Metal3, so its Metal4 and Via3 shapes go. Metal5, Via4, TopVia1, TopMetal1,
TopVia2 and TopMetal2 are unchanged, and the sign-off configuration's frozen
check names them.

Holding the old wiring of those nets as fixed boxes of their own, so that
only their new branches are routed, left rule violations against the held
neighbours (run 10, section 3), so it is not done.

4. Make targets
===============

The targets of the metal revision are given in the table below.

========================================  ====================================
Target                                    Result
========================================  ====================================
``make metal-rtl``                        patched copy of the final
                                          revision's RTL
``make REVISION=metal synth``             reference netlist of the patched RTL
``make REVISION=metal eco``               the changed layout in
                                          ``build/flow_metal/7_eco``
``make signoff-metal``                    full sign-off, then the own checks
``make REVISION=metal metal-start-bad``   the checksum check on a start with
                                          one cell moved by 1 nm, which must
                                          fail
``make REVISION=metal metal-splice-bad``  the splice check on a patched DEF
                                          with one other net's wire moved by
                                          1 nm, and on the change with Metal3
                                          not allowed, which must both fail
``make REVISION=metal metal-report``      the change's gates, spares and nets,
                                          and the slack of its own paths at
                                          both corners
``make ring-saturation``                  unit testbench of the held count on
                                          the metal RTL
``make ring-saturation-bad``              the same on the final RTL, which
                                          must miss
``make REVISION=metal handoff``           hand-off views of release 1.1
========================================  ====================================
