.. ===========================================================================
.. 13_fast_closure.rst
.. Speed grade: the runs that decided its RTL changes and flow settings
.. ===========================================================================

===========================================
Run 13: Closing the Speed Grade at 8.00 ns
===========================================

1. Runs
=======

Each run below laid the grade out from synthesis to the ECO stage with
``make REVISION=fast eco`` (4 and 8 threads, 3 to 5 minutes) and was judged
by sign-off's extraction and slack check, which the ECO stage runs on the
layout before it (``--only parasitics,slack,electrical``). Slack is at the
slow corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Global route (flow)
     - Before the ECO (sign-off)
     - After the ECO (sign-off)
   * - 12
     - release 1.1's RTL, release 1.0's settings
     - +0.016 / -0.191
     - +0.035 / -0.070
     - not judged (reset tree, see run 12)
   * - 13a
     - crossbar copies (commit 27f0d22)
     - -0.702 / -0.067
     - -0.843 / -0.207
     - -6.278 / +0.025
   * - 13b
     - 13a, estimates fitted to sign-off, repair on the global routes
       (commit ef9baeb)
     - -0.290 / +0.148
     - not routed to the end
     - not run
   * - 13c
     - 13b and the SISO's output register (commit cdb4b56)
     - +0.108 / +0.101
     - +0.113 / +0.069
     - +0.112 / +0.079, clock slew 154 ps
   * - 13d
     - 13c and clock drivers upsized in the ECO (commit e99238f)
     - +0.108 / +0.101
     - +0.113 / +0.069
     - +0.124 / +0.079, every layout check passes

2. Run 13a: crossbar copies
===========================

The crossbar's read selects were copied once per output group
(``fast/rtl/access_crossbar.sv``, section 12 of the specification). Sign-off
read -0.843 ns before the ECO, where the flow's own extraction of the same
routed layout read +0.249 ns. ``report_failing_paths`` on sign-off's
parasitics split the worst ends as follows (ps).

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Slack
     - Skew
     - Logic
     - Buffers
     - Wire
     - Length / distance (um)
   * - ``u_cube_store/a_address_q[27]``
     - ``u_access_crossbar/tag_valid_q[2]``
     - -844
     - -816
     - 981
     - 4,491
     - 1,557
     - 4,465 / 1,925
   * - ``u_cube_store/b_address_q[0]``
     - ``u_extrinsic_update/update_axis[0]``
     - -587
     - -834
     - 1,160
     - 4,667
     - 894
     - 2,534 / 1,959
   * - ``u_access_crossbar/siso_extrinsic_b[38]``
     - ``u_cube_store/bank_data[202]``
     - -575
     - -691
     - 990
     - 4,222
     - 1,731
     - 3,169 / 909
   * - ``u_access_crossbar/siso_channel[57]``
     - ``u_access_crossbar/position_first_q[6]``
     - -566
     - -295
     - 1,760
     - 3,905
     - 1,595
     - 3,503 / 776

Skew of 0.3 to 0.8 ns and long buffer chains, not logic, made the misses.
The flow's timing and sign-off's differed in both:

* Clock arrival at ``tag_valid_q[2]``: 2.443 ns on the flow's extraction,
  3.364 ns on sign-off's; one trunk (``clkbuf_6_7_0_clk``, 0.39 pF) took
  0.434 ns on the first and 0.835 ns on the second.
* Resistance of the same nets, median of sign-off's over the flow's: 3.79
  on 11,112 signal nets and 5.47 on 1,126 clock nets (the flow's extraction),
  1.87 and 2.17 (the flow's global-route estimates). Capacitance: sign-off
  scales it by 1.12 at the slow corner and 0.88 at the fast one.
* Sign-off extracts every via cut at 20 ohm (the kit's LEF value); the
  platform's estimates take vias at 2 ohm.

The ECO stage's repair on sign-off's parasitics then strung 30 slew buffers
into the core reset's net (recovery -6.278 ns), because with the
parasitics of a file each new buffer still saw the net's load. The later
runs reach the ECO with no limit broken but one capacitance, and no chain
forms.

3. Run 13b: estimates fitted to sign-off
========================================

``flow/fast_wire_rc.tcl`` estimates vias at 10 ohm (9 ohm gave 0.85 of
sign-off's median resistance and 11 ohm 1.14) and scales capacitance by
corner as sign-off does; ``groute.tcl`` repairs setup (margin 0.1 ns) and
hold on the global routes. The register arrivals spread from 2.373 to
3.210 ns at the tree stage. The global routes then read -0.290 ns, every
miss from the SISO's output register into the extrinsic update:
``out_extrinsic`` to ``frame0_q``, ``frame1_q`` and ``frame_failed``, with
about 3 ns of logic (the 3/4 scaling with saturation and the 9-bit sign of
a-priori plus extrinsic). The run was ended at its routed repair when the
next RTL change was ready.

4. Run 13c: the SISO's output register
======================================

``component_siso`` now forms the scaled extrinsic and the decision of each
position from the values that release 1.1's output register takes, and
registers them (80 bits in place of release 1.1's 224 bits of extrinsic and
a-priori values); ``extrinsic_update`` uses them. Synthesis gave 37,184
cells and 5,716 registers, starting utilization 47.9%.

The placed design (``3_place``, before the clock trees and any timing
repair, macro clock advance of 0.9 ns modelled, fitted estimates) read as
follows; the worst ends are the new output register's, whose paths the
repair stage mends (``repair`` +0.401 ns, global route +0.108 ns).

::

  # Setup endpoints of grade_place by path group, slow corner, 12630 endpoints
  group                                        endpoints  worst_ns      <0    <0.1   <0.25    <0.5
  register to u_component_siso                      473    -0.402       6       6       9      12
  to output port                                     76    -0.300       2       2       4       7
  register to u_component_siso/u_hamming_siso      5242    -0.019       3      21      44     126
  from input port                                   121     0.356       0       0       0       1
  macro read to u_cube_store                        256     0.444       0       0       0       2
  register to u_component_siso/u_parity_siso        633     0.539       0       0       0       0
  register to u_extrinsic_update                   1848     0.915       0       0       0       0
  macro read to u_input_buffer                       64     1.016       0       0       0       0
  register to u_cube_store                          913     1.497       0       0       0       0
  register to u_register_ring                       678     1.584       0       0       0       0
  register to u_access_crossbar                    1287     1.933       0       0       0       0

The placed stage with ideal clocks and no repair is thus 0.40 ns from
closing on these estimates, not within the 0.1 ns that the plan asks of it;
the first stage with a tree and a repair is +0.401 ns, and sign-off before
the ECO +0.113 ns.

Sign-off before the ECO: setup +0.113 ns, hold +0.069 ns, one pin over its
capacitance limit (326 fF of 300). The ECO mended it (103 new or resized
cells, 191 nets routed again) and read +0.112 / +0.079 ns, but sign-off's
clock check found 8 clock pins of the SISO's gated trees at 154 ps at the
typical corner (limit 150), 0.215 ns at the slow corner.

5. Run 13d: clock drivers in the ECO
====================================

The ECO stage now takes the next size of each clock driver whose pins
exceed 0.19 ns at the slow corner on sign-off's parasitics: two inv_8 leaf
drivers of the Hamming SISO's gated tree became inv_16 and the root leaf
``clkbuf_leaf_1_clk`` buf_16. Sign-off's slack, electrical, clocks, routing
and antenna checks on the ECO layout then passed: setup +0.124 ns, hold
+0.079 ns. Run 14 is the whole sign-off of this layout.

6. Proofs of the changes
========================

Sign-off's equivalence check proves the grade's netlists equal to the
grade's own RTL. Each change was also checked against release 1.1's RTL
(``make REVISION=fast fast-equiv`` and ``fast-equiv-changes``, section 6 of
run 14 gives the verdicts).
