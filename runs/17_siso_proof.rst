.. ===========================================================================
.. 17_siso_proof.rst
.. The speed grade's SISO output proved against release 1.1
.. ===========================================================================

====================================================
Run 17: The Speed Grade's SISO Output Against 1.1
====================================================

1. The change
=============

Release 1.1's component SISO registers the raw extrinsic (8 bits) and the
a-priori value (6 bits) of each of the 16 positions, 224 bits, and the
extrinsic update forms the scaled extrinsic and the hard decision from
them. The speed grade forms both in the SISO's last stage and registers
them instead, 80 bits, so the update only selects and checks. The row
SISOs (``hamming_siso``, ``parity_siso``) and ``clock_gate`` are the same
files in both releases. In the top level only the nets between the two
units changed, ``siso_out_extrinsic`` and ``siso_out_apriori`` becoming
``siso_out_scaled`` and ``siso_out_decision``. The registers are given in
the table below.

=====================  =====================================  ====  ================
Release                Output register of the SISO            Bits  Clock
=====================  =====================================  ====  ================
1.1                    ``out_extrinsic``, ``out_apriori``     224   ``u_output_gate``
1.2 (speed grade)      ``out_scaled``, ``out_decision``       80    ``u_output_gate``
=====================  =====================================  ====  ================

The equivalence checker finds no partner for the new register and ends
without an answer (run 14, section 6), so the change was left unproved.

2. The earlier property check
=============================

The unit miter of run 14 was rebuilt: both releases' SISO and update side
by side with the same inputs, ``multiclock on``, the clock-gate cell as a
latch open while ``CLK`` is low ANDed with ``CLK``, and ``zinit -all``.
PDR failed again after 2 min 22 s (1.2 s in PDR itself), and the trace
writer stopped with the same ``AssertionError``. The failure is a fault of
the harness, not a difference between the releases.

The failing output is output 0 of the model, which is not the miter's
equality but the SISO's own assertion (release 1.1's ``component_siso``,
"The two paths must never finish in the same cycle"). PDR's own trace
(``write_cex``) was read against the model's witness map. Every register
starts at 0, the clock toggles in every step (two steps a cycle), and the
inputs that matter are given in the table below.

=====  ======  ============  ==============  =========================================
Step   Clock   ``in_valid``  ``in_hamming``  Effect
=====  ======  ============  ==============  =========================================
0      low     1             1               Hamming row taken at the edge of step 1
8      low     1             0               parity row taken at the edge of step 9
13     high    0             0               both paths done after the 7th edge
15     high    0             0               assertion sampled false
=====  ======  ============  ==============  =========================================

The free inputs start a Hamming row (7 cycles to the output) and a parity
row 4 cycles later (3 cycles), which the sequencer never does, because a
pass runs one path only and drains it before the next. Both releases break
their own rule in the same cycle, and both then take the Hamming row, so
the outputs agree. ``rst_n`` is low only in the clock-high steps of the
trace, and the model takes each register's input from the step before an
edge, where it is high, so the rows in flight are kept. The bounded check
of 8 steps passed only because 8 steps are 4 clock cycles, shorter than
the Hamming path.

The trace was not written out because 2,672 inputs of the AIGER model (the
initial words of the unpacked arrays, mapped after the witness names are
given) have no entry in the witness map. yosys-witness then stores a
value for an unnamed bit and asserts. The trace above was decoded from the
map's named inputs, and every other one of them, clock and reset aside, is
0 in every step.

3. Proof by induction
=====================

The proof compares each release's SISO and update, flattened and wired as
in the top level (``fast/proof/siso_release_unit.sv``,
``fast/proof/siso_grade_unit.sv``), and proves every signal of the same
name equal with Yosys's ``equiv_make`` and ``equiv_induct -seq 1``. Release
1.1's own update forms ``u_extrinsic_update.scaled`` and
``u_extrinsic_update.decision`` from its 224-bit register, and the grade's
update names the registered values the same, so the correspondence needs
no formula of its own. ``equiv_induct`` proves that when all matched
signals are equal in one step they are equal in the next, for every
input, ``rst_n`` included. The SISO's own assertion is removed, so rows
that collide are covered too. The script runs two such proofs side by
side, with the invariants given in the table below.

==============  ===============  ==================================================
Proof           ``test_mode``    Invariant
==============  ===============  ==================================================
``any``         free             every signal of the same name equal, so the grade's
                                 80-bit register equals the scaled extrinsic and
                                 decision formed from release 1.1's 224-bit register
``functional``  held at 0        every register and port of the same name equal,
                                 and the scaled extrinsic and decision equal while
                                 ``siso_out_valid`` is high (``seen_scaled``,
                                 ``seen_decision``)
==============  ===============  ==================================================

The functional proof leaves every combinational net out of the match,
because an equal net fed by the decision would carry the correspondence
back in for the cycles in which the update does not read it.

Two abstractions make the proofs small:

* The kit's clock gate (sg13g2_slgcp_1) is a latch open while ``CLK`` is
  low, with ``GCLK = CLK AND latch`` and the latch taking ``GATE OR SCE``.
  ``GCLK`` therefore rises only at a rising edge of ``CLK`` whose latched
  enable is 1, and never at another time. ``fast/proof/siso_gates.py``
  moves every register on a ``GCLK`` to ``clk`` with the enable ``GATE OR
  SCE`` and removes the cell. This is exact for the unit, which has the one
  clock ``clk``, because the enable comes from ``clk`` registers and inputs
  and is latched just before the edge at which such a register would take
  it. Timing of the gate is left to sign-off.
* The row SISOs are read as black boxes, and ``equiv_make`` merges each
  pair into one cell shared by both sides, after the script has checked
  that ``hamming_siso.sv``, ``parity_siso.sv``, ``clock_gate.sv`` and
  ``sundress_pkg.sv`` are the same files. Their inputs are among the
  proved signals, and their outputs are free, so the proofs hold for any
  value that they give. Without this the first proof had not ended when
  it was stopped after 15 minutes.

The command and its figures are given below (commit 3d70e50, one
thread for each proof).

::

  make fast-siso-proof
  siso_proof: any
    Found 2426 $equiv cells in siso_equiv:
    Of those cells 2426 are proven and 0 are unproven.
    Equivalence successfully proven!
  siso_proof: functional
    Found 1365 $equiv cells in siso_equiv:
    Of those cells 1365 are proven and 0 are unproven.
    Equivalence successfully proven!

======================================  ==================================
Figure                                  Value
======================================  ==================================
Engine                                  ``equiv_induct``, SAT, one step
Matched signals, ``any``                2,426 bits
Matched signals, ``functional``         1,365 bits
Registers matched by name               1,060 bits a side
Release 1.1 / 1.2 registers in units    1,284 / 1,140 bits
Clock gates turned into enables         3 a side, 42 / 57 registers
Time, ``make fast-siso-proof``          4 min 41 s (281 s), both proofs
======================================  ==================================

4. Bad copies
=============

``make fast-siso-proof-bad`` runs both proofs on two copies of the grade's
SISO made by sed and passes only if each proof fails on each copy for its
own reason. The results are given in the table below.

==========================  ==============================  =================================  =================================
Copy                        Change                          ``any``                            ``functional``
==========================  ==============================  =================================  =================================
``bad_siso_scale.sv``       rounding constant 2 becomes 1   fails, 48 bits of ``scaled``       fails, 48 bits of ``seen_scaled``
``bad_siso_decision.sv``    decision inverted               fails, 16 bits of ``decision``     fails, 16 bits of ``seen_decision``
==========================  ==============================  =================================  =================================

With the constant at 1 the three low bits of every position are unproven
and the sign bits are proved, since the rounding never takes a level to
zero. In the first proof the outputs ``seen_scaled`` and
``seen_decision`` fail with them, and the inverted decision also leaves the 96 bits of the frame
check's nets fed by it unproven. The whole target took 5 min 2 s (302 s)
for both copies, partly alongside ``make fast-siso-proof``.

5. Coverage
===========

The first proof covers every state in which the two units correspond,
and every state reached from one, with any inputs. The all-zero state is
one, since scaling and decision of zero values are zero. The second proof
covers functional mode from any state in which the registers of the same
name agree and ``siso_out_valid`` is low, whatever the two output
registers hold. A reset clears ``siso_out_valid``, so in functional mode
every state reached after a reset from such a power-up state is covered,
and the output registers' contents before their first load are never
seen at a port.

The crossbar change is proved from the all-zero state (``make
fast-crossbar-proof``), and these proofs cover the SISO and update. The
diff of the grade's ``sundress_tpd.sv`` against release 1.1's shows only
the nets between the SISO and the update changed (and the file's
comments), which the units of this proof reproduce. Every other unit is
release 1.1's file. Together the two changes' proofs and the unchanged
files cover the grade's RTL against release 1.1 from the all-zero state,
at the level of the units, with these items not proved:

* the crossbar from a start other than all zeros (run 14),
* the SISO and update with ``test_mode`` high from an output register
  that does not correspond, where the update's check registers load from
  it before its first load,
* the composition of the unit proofs, which rests on the unchanged files
  and top-level wiring rather than on a proof of the whole top,
* the clock gates' timing, and scan, which is inserted in synthesis.

The locked testbench still covers both changes on the RTL and on the
netlists (run 14).
