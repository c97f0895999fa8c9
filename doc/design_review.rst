.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and their cover
.. ===========================================================================

===============================
SUNDRESS-TPD Design Review
===============================

1. Scope
========

The plan was reviewed against the requirements before design work. Each
fault below came with a case that fails on the plan as first written. The plan was then fixed, and every fault is
covered by a testbench run, an assertion or a layout run. Cases 11 to 13 came
from a second reading of the plan and the requirements, in which nothing was
run. Cases 14 to 17 came from a reading of run 05's records, layout pictures,
constraints and flow. Cases 18 to 22 came from a reading of the metal
revision's plan against the requirements and release 1.0's specification,
interface, register ring RTL and spare-cell script. Cases 23 to 27 came from
a reading of the speed grade's plan against the requirements, worked at its
limits, mode changes and budgets. Cases 28 to 32 came from a reading of the
low-power revision's plan, in which its power budget, first-pass write,
clock gates, timing and proof method were worked. Cases 33 to 38 came from
a reading of the counter revision's plan (the review's findings 26 to 31),
in which its testbench reach, scan chains, trees, placement under held
wiring, proof and resized cells were worked. Cases 39 to 44 came from a
reading of the square derivative's plan (the review's findings 32 to 37),
in which its input path, windows, inside pair, power, grid and smaller
faults were worked. Cases 45 to 48 came from a reading of the compact
derivative's plan (the review's findings 38 to 41) against the released
specification, the input buffer and sequencer RTL and the kit's macro data.
The reading traced the frame RAM schedule at full rate and at the line
rate, the last beat of a pair, a marked beat in mid-pair, a core reset,
scan shift and the macro sizes without a fault, and found its faults in the
floorplan, the power budget and the grid.

2. Findings
===========

The findings, their fixes and their cover are given in the table below. Run
names are those of the top-level testbench (``+test=NAME``) or of the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Path clock gating and the last pass's selects followed the sequencer's
       current pass. At the change from pass 12 to the next pair's pass 1 the
       parity path stopped with the last z rows inside it, and they left about
       532 cycles late.
     - high
     - Each row carries a valid bit and a pass tag, and every enable and
       select after the bank read is decoded from the tags in flight.
     - ``workload`` and ``linerate`` (back-to-back pairs and an idle gap,
       every beat compared, latency spread 0)
   * - 2
     - ``llr_in_ready`` was high between a pair's last beat and its first
       read, so a backlogged source overwrote word 0 before it was read.
     - high
     - Ready is low from the last beat until pass 1 has read word 0, and a
       beat is then accepted only if its word has been read.
     - ``workload`` (beat ready every cycle) and the input buffer's assertion
   * - 3
     - The first pass wrote {ch, ex, 0, 0} from the top nibble down, so the
       channel value landed in the ez field.
     - medium
     - The bank word is stated once in the specification (section 2.3), and
       pass 1 writes ch with zero extrinsics.
     - every run compares each decision with the reference model
   * - 4
     - Frames were counted from a core reset, so a reset in mid-pair shifted
       every later pair.
     - high
     - ``llr_in_first`` marks beat 0 of each pair. After a core reset beats
       are dropped until a marked beat, and a marked beat in mid-pair drops
       the partial pair.
     - ``core_reset`` and ``midpair``
   * - 5
     - A ring reset cleared the forwarding register while it held a packet
       for another node.
     - medium
     - The forwarding register takes no reset, and a node in reset only
       stops answering.
     - ``ring_reset``
   * - 6
     - A sender's reset cleared held crossing data under a pending capture,
       so the receiver loaded a mix of old and reset bits.
     - medium
     - Held data takes no reset and is captured only out of reset with the
       handshake idle. Each reset lasts at least one round trip.
     - ``reset_sweep`` (a reset in each cycle of a transfer)
   * - 7
     - The Hamming SISO was counted at about half its size, putting the base
       near 37,000 cells against an estimate of 18,000 for the SISO.
     - high
     - The Hamming path was synthesized alone first and the planned size was
       corrected to the measured count (specification section 8).
     - trial synthesis, cells per unit
   * - 8
     - The centre between the macro pairs (0.34 mm2) could not hold the SISO
       and crossbar (0.41 to 0.47 mm2 of cells).
     - medium
     - The SISO and crossbar take one region from the north row's pin strips
       to the south row's, about 0.8 mm2.
     - placement density and global-route overflow (run 01: SISO region 77%
       full, 887 tracks; run 03: the crossbar freed from the region, 1,925
       tracks, detailed routing clean)
   * - 9
     - A second input-buffer read in pass 1 blocked the input for about 525
       cycles of each pair, so a source at the line rate stretched the pair
       period to about 6,925 cycles.
     - medium
     - Pass 1 writes ch through the banks' idle port A, so the input buffer's
       write port takes input throughout.
     - ``linerate`` (one beat in 6.25 cycles, one pair per 6,400 cycles)
   * - 10
     - Macro input hold was understated (up to 1.38 ns on addresses at the
       slow corner), with no budget for delay cells.
     - medium
     - One hold delay cell is budgeted for each of about 800 driven macro
       inputs, and the macro clock advance is constrained and checked at both
       corners.
     - sign-off hold at the slow and fast corners after the tree (runs 02 to
       04): 301 hold delay cells, macro clock advance 0.44 ns at slow and
       0.20 ns at fast, no miss at a macro input
   * - 11
     - The Hamming code's position order was not defined. With parity in the
       last five positions an x-order trellis needs 16 states, so a decoder
       that passes every test could fail on the real transmitter's frames.
     - high
     - The parity-check matrix is given by x position (specification section
       1.1). It gives the 8-state trellis in x order, and the transmitter's
       encoder must use this order.
     - every run (the model's encoder uses the stated matrix); confirmation
       against the transmitter's encoder is open
   * - 12
     - An asynchronous reset assertion changed ``llr_in_ready``,
       ``hd_out_valid`` and the ring outputs inside a running neighbour's
       setup window.
     - medium
     - Assertion and release of each reset are synchronized to the domain's
       clock, which must run during reset, and the clear paths are timed as
       recovery and removal.
     - ``core_reset`` and ``ring_reset`` (the exact edges at which the ports
       follow each reset), and the recovery and removal checks of sign-off
       timing
   * - 13
     - The uncorrected-frame flag of output bit 25 had no defined valid beat,
       and it is known only at a frame's last row.
     - medium
     - Bit 25 is defined only on each frame's last beat (x = 15, y = 15) and
       is 0 on every other beat, in both revisions.
     - every run checks bit 25 as part of the beat; the final revision's flag
       is drafted as a patch and passes its own smoke test
   * - 14
     - Global routing estimated 1,925 to 2,128 tracks of overflow in runs 03
       to 05, and detailed routing was started anyway. 1,738 of run 05's
       tracks lay in the 10 um margin beside the middle row of macros, where
       the nets between the northern and southern channels pass, and the
       final revision at 48% would add to them.
     - high
     - The middle row stands 30 um (west) and 20 um (east) off the core's
       edges, with routing channels free of cells. The overflow along the
       SISO region's east edge is not yet zero and is listed as open.
     - run 06 (each trial judged at global route, both revisions),
       ``groute-overflow`` in runs 07 and 08
   * - 15
     - Static IR drop was computed with every TopMetal1 strap fed along its
       whole length, so it read 0.12% and showed little. Over the standard
       cells the grid joined Metal1 straight to TopMetal1, while the
       requirements give the grid Metal5 and TopMetal1.
     - medium
     - Sign-off feeds the grid only where the chip's assumed TopMetal2
       straps cross the block's TopMetal1 straps. The specification derives
       the grid from the current and the 3% budget, shared 2% chip and 1%
       block, and gives why the cells get no Metal5 straps: the drop lies in
       the rails and their via stacks, which straps along the rails cannot
       shorten.
     - the ``ir`` check of runs 07 and 08
   * - 16
     - The run records gave no worst paths and no congestion map, so a
       reader could not see what limits the block.
     - medium
     - Every sign-off run record holds the five worst setup and hold paths
       of each mode as the report gives them, from ``scripts/worst_paths.py``,
       and the congestion map of global route.
     - runs 05, 07 and 08
   * - 17
     - The final revision existed only as a patch applied to a copy under
       ``build/``, the top-level testbench could not run on it, and its notes
       still said that the crossing constraints lacked the two new counter
       copies.
     - high
     - The final revision's units stand whole in ``rtl/drop`` and
       ``design_drop.json`` lists them. The testbench runs all twelve runs on
       both revisions, and the patch is written from the source and checked
       against it.
     - CI (``drop_patch``, ``drop_signoff_function``), run 07
   * - 18
     - With FAILED_FRAMES at 0xFFFF, a CLEAR and a failing frame in the same
       ``clk`` cycle. The clear branch's load of ``frame_failed`` and the
       adder share one net in the netlist, so a saturation gate on that net
       gives 0 where the register map asks for 1, and the frame is lost.
     - medium
     - The gate acts on the increment alone: the gated pulse is the pulse
       AND NOT (saturated AND NOT CLEAR), so in a CLEAR cycle it equals the
       pulse. The equivalence check against the synthesized patched RTL
       decides the gating point.
     - ``ring-saturation`` (the counter at 0xFFFF with a frame failing in
       the CLEAR cycle reads 1, and a copy with the gate on the clear load
       misses exactly that case) and sign-off's ``equiv`` in run 10
   * - 19
     - CORRECTED_BITS was to give a rate as a one-second difference. At up
       to 8,192 corrections a pair and 18,437 pairs a second it wraps every
       0.43 ms, and at a raw error rate of 1e-3 a one-second difference
       under-reports by 7.6 times.
     - medium
     - No rate over the ground station's poll is claimed. The interface and
       integration notes state the poll interval that a rate needs, and the
       counter is not changed.
     - integration notes of release 1.1, section 3.4 of the interface document, the model's
       wrap-interval test
   * - 20
     - Detailed routing on a routed database moves neighbouring wires and
       clock trunks. A moved trunk shifts the macro clock advance, and the
       macro inputs, each with a hold delay cell in release 1.0, cannot be
       repaired when no cell may be added. In a first trial the router
       changed 130 nets outside the change, clock nets among them.
     - medium
     - Every net outside the change is held as fixed special wiring while
       the change's nets are routed, on Metal1 to Metal3, and their wiring
       is spliced into the patched DEF. The splice check holds every other
       net's entry equal to release 1.0's, and the number of rerouted nets
       is a goal of the sign-off configuration.
     - ``scripts/def_splice.py`` (47,869 nets equal to the start), the
       frozen check's ``nets_rerouted`` of 48 and hold at the fast corner in
       run 10
   * - 21
     - The ECO's start is make's rebuild of release 1.0. After a tool update
       or a changed thread count the rebuild can differ from the layout
       whose base masks were made, base layers then pass against the
       rebuild, and the metal masks fit base layers that were never made.
     - medium
     - Checksums of release 1.0's routed DEF and GDS, from a build of the
       release commit, are recorded in ``runs/``, and the metal revision's
       make target stops unless the rebuild equals them.
     - ``scripts/layout_checksum.py`` in every ``make REVISION=metal eco``,
       seen to fail on a start with one cell moved by 1 nm
       (``metal-start-bad``), run 10
   * - 22
     - The final revision's testbench expects IDENT 0x7D02 and a wrapping
       FAILED_FRAMES, so its runs fail on the metal revision as written.
     - low
     - The testbench takes the expected IDENT and counter behaviour from the
       revision's define (``SUNDRESS_METAL``).
     - every top-level run on the metal revision (sign-off ``bench``,
       ``gatesim``), and the cross-builds of each revision's bench on the
       other's RTL, which fail on IDENT
   * - 23
     - The speed grade's replicated selects, faster trellis logic and synthesis
       at 8.00 ns were expected to grow the cells by a few percent, so that it
       would start placement near 49 to 50% in release 1.0's outline. A
       floorplan check that held it to the final revision's 48% would fail
       at its first placement, and the growth would land in the SISO region,
       already the densest and the one with global-route overflow.
     - high
     - The outline is the binding limit. The starting utilization is taken
       from the grade's trial, derived in the specification (section 12.6)
       and held by the floorplan check at 48.5% and the utilization check at
       48 +- 0.5%. The SISO region's density and overflow are read at the
       trial before any cell is added for timing.
     - run 12 (47.5%, SISO region 71.6% placed and 73.6% at global route,
       780 tracks) and the grade's ``check-floorplan`` and ``utilization``
       (47.9% in run 14)
   * - 24
     - The grade's RTL changes made in ``rtl/`` or ``rtl/drop/`` would
       change what ``REVISION=drop`` synthesizes. Release 1.0's routed DEF
       would then no longer match its recorded checksum, the metal revision
       would stop before its ECO, and the final revision's runs would expect
       IDENT 0x7D02 and fail.
     - high
     - The grade's RTL is release 1.1's patched copy with the units of
       ``fast/rtl/`` put in place, and its constraints and layout settings
       are its own. ``rtl/``, ``rtl/drop/``, ``eco/`` and every other input
       of the released builds stay unchanged.
     - the checksum check of release 1.0's rebuild, and ``make
       signoff-metal``, ``make signoff-drop`` and ``make signoff`` passing
       after the grade's files were added (run 15)
   * - 25
     - The plan put the cost of raising the macro clock advance to 0.9 ns on
       the hold of the macro inputs. It helps that hold, since an input with
       1.4 ns of hold at the slow corner then needs 0.55 ns of delay in place
       of 0.80 ns. The path that loses hold margin is the read data into its
       capture register, which now leaves the macro earlier and has no
       repeater.
     - low
     - The specification (section 12.4) puts the cost on the setup of the
       write and address paths into the macros and on the capture registers'
       hold, which is checked at the fast corner with the macro's minimum
       clock-to-output. The read path gains about 0.24 ns against 0.18 ns
       needed, so the capture registers stand at the pin edge.
     - hold at the fast corner in run 14 (+0.079 ns), and ``make
       REVISION=fast fast-macro-report`` at both corners (capture registers'
       hold +1.705 ns, macro inputs' hold +0.094 ns at the fast corner)
   * - 26
     - CORRECTED_BITS can wrap after 8 pairs, 51,200 cycles, which is 0.43 ms
       at 8.47 ns but 0.41 ms at 8.00 ns. Software that reads it every
       0.43 ms on the faster part reads 3,264 after 68,800 corrections, and
       IDENT reads 0x7D03 on both parts.
     - low
     - The interval is given as 51,200 ``clk`` cycles, with 0.41 ms for the
       125 MHz part (interface document, section 3.4).
     - integration notes, section 11
   * - 27
     - A reset minimum counted in core cycles was reported as short at
       8.00 ns. It is not, because 510 ns covers 60 core periods at 8.47 ns
       (508.2 ns) and at 8.00 ns (480 ns), and 10 ring periods. The
       testbench's core-reset sweep steps 9.05 ns, more than one core period
       at either clock, so some core cycles of a transfer get no reset edge,
       6 of 53 at 8.00 ns against 3 of 50 at 8.47 ns.
     - low
     - None in the design. At release 1.2 the testbench was locked and
       the unreached cycles were recorded (run 14). After the release the
       sweeps were rewritten to aim a core reset, a ring reset and both at
       every ``clk`` and ``ring_clk`` cycle of a transfer from the run's
       periods, and they reach every one at 8.47 and 8.00 ns (run 18).
     - run 14's record of the unreached cycles, run 18's of the new sweeps
   * - 28
     - The power goal had no margin over the planned levers. The speed
       grade's 80-bit output register cannot hold the 6-bit a-priori value,
       so taking it means carrying the channel LLRs in 64 more bits, and
       with the cost of a closed gate the estimate came to 102.2 to
       103.5 mW against a goal of 102.0 mW.
     - serious
     - The lever table was corrected, a clock tree built for power was
       added, the goal became 103.0 mW, and release 1.1's split by class
       and unit and the cover of its five gates were measured before the
       changes were chosen.
     - run 21 (release 1.1's split), run 22 (each change), and the power
       goal in the revision's sign-off with its corrected figure
       (``power-corrected``, run 24)
   * - 29
     - A clock gate enabled from the last-pass tags alone gives a held
       FAILED_FRAMES no edge for a CLEAR in pass 4, so it still reads
       0xFFFF. A port B enable register gated without its own stage would
       hold 1 after pass 11's last write and rewrite that word through
       pass 12.
     - serious
     - A gate's enable is the OR of every condition under which release
       1.1's register loads, its own stage, CLEAR and the ring strobes
       included. Valid bits, ``hd_out_valid`` and the macro enable
       registers stay ungated. A failing proof of a gate is a fault of the
       change.
     - ``make lowpower-proofs`` (every gated register of the update, the
       SISO and the ring proved against release 1.1 with gates read as
       enables), its bad copies ``frame1``, ``beat`` and ``clear`` in
       ``make lowpower-proofs-bad``, and the testbench's CLEAR, counter and
       register runs on the revision (run 23)
   * - 30
     - A gate on a register that release 1.1 loads on every edge, such as
       the rotator output register, cannot be proved register for register:
       from a state with the gate closed and an input that differs from the
       stored value, the next states differ, though no reachable state shows
       it.
     - medium
     - Gates go first on registers that already have a load enable. A gate
       on an always-loaded register is made only where the split shows a
       gain, is listed as unmatched, and carries an assertion that the
       register's next value equals its present value whenever its gate is
       closed. The 80-bit output register is proved by induction on the
       corresponding registers.
     - the input buffer's capture gate with ``capture_gate_closed_hold`` in
       every testbench run and its bad copy, the ring counters proved as
       enables since their value holds without an event, and the SISO
       induction proof (run 23)
   * - 31
     - The changes remove about 8,800 to 13,200 um2 of cells and add the
       channel carry and a few gates, so the revision starts near 47.3 to
       47.6%, and a floorplan check that holds release 1.1's 48% would fail.
     - minor
     - The starting utilization is taken from the revision's own trial and
       held by the floorplan check.
     - ``utilization`` of the revision at 48.3 +- 0.5% (48.32% in run 24):
       the channel carry added more than the removed cells, so the trial
       started at 48.3%, not below 48%
   * - 32
     - The plan gave 0 to 0.5 pJ for a clock edge of a disabled port. The
       kit charges 1.22 pJ with MEN low and WEN and REN high, so a port A
       left with its strobes high in pass 1 costs about 0.09 mW.
     - minor
     - The energy table gives 0.3 to 1.2 pJ for that case and 0 with all
       three low, and an idle port holds WEN and REN low with MEN.
     - the wrapper's strobe proof in ``make lowpower-proofs``, and the
       macros' edges counted by state in run 24, where no port has an idle
       edge with a strobe high
   * - 33
     - The plan loaded the count in the top-level testbench. That bench may
       not reach inside the design, has its twelve runs taken within 40 s,
       and no run makes 65,536 corrections, so bits 31:16 read 0 in every
       run and a CORRECTED_BITS_HI stuck at 0 passes.
     - serious
     - The counter cases run at the ports of ``register_ring`` in a unit
       testbench on the revision's RTL, with the top of the count reached by
       a deposit. The top-level register run reads IDENT 0x7D04 and requests
       0x12.
     - ``make ring-counter`` (11 cases) and ``make ring-counter-bad`` (12
       bad copies caught, 0x12 stuck at 0 among them), in CI, and the
       ``registers`` run of the revision's function sign-off (run 28)
   * - 34
     - The 32 new ``clk`` flip-flops stand together by the ring logic, so
       joining the nearest chain gives it 748 or 749 against 716 or 717 on
       the others, and a ``ring_clk`` flip-flop on a ``clk`` chain makes a
       shift path between two trees.
     - serious
     - Each new ``clk`` flip-flop goes to the shortest ``clk`` chain, at the
       link nearest to the group, and the ``ring_clk`` ones join the
       ``ring_clk`` chain only. No link between a synchronizer's two stages
       is used.
     - ``counter-report`` (chains 721 x 8 and 154, release 1.3's flip-flops
       in their order, each new one on its own clock) and its bad copy, and
       ``scan-shift`` on all nine chains (runs 27 and 29)
   * - 35
     - The fanout limit of 8 binds the clock, reset and ``scan_en`` trees,
       built to it, so adding the new pins to their nets breaks it, and a
       load on a leaf moves the clock of its old sinks against a hold
       margin of +0.053 ns.
     - serious
     - New leaf buffers of at most eight sinks, siblings of the tree's own
       leaves, carry the new clock pins, and new leaves under one or two new
       branch buffers the reset and ``scan_en`` pins. The latch's two gates
       each drive a leaf of their own and take their clock one level up. No
       cell of release 1.3 moves or is resized.
     - sign-off's fanout, slew and hold checks, the frozen placement check,
       and ``counter-clock-hold`` (hold of the old sinks below each clock net
       that gained a load, at the fast and slow corners) (run 29)
   * - 36
     - Fill goes in after routing, so held wires on Metal1 and Metal2 cross
       free sites, and a new cell put there either shorts to them or sends
       the router into its neighbours and clock trunks.
     - serious
     - New cells take only sites whose Metal1 and Metal2 are clear of the
       held wiring, fill is taken out under them and put back after
       routing, every net outside the change is held as special wiring while
       the change is routed, and the splice checks every other net against
       release 1.3's.
     - the splice and held-net checks of the ECO (46,121 nets equal to
       release 1.3's), sign-off's routing and DRC checks, and the run
       record's nets against ``nets_rerouted`` (runs 27 and 29)
   * - 37
     - ``ring_out_data`` answers 0x00, 0x10 and 0x12 differently, and left
       out of the proof whole it takes the forwarding of other nodes'
       packets and every other answer with it.
     - medium
     - ``ring_out_*`` is proved against release 1.3 with bits 15:0 masked
       only in the cycle after an answer to 0x00 or 0x12, and the count's
       bits 15:0 equal below saturation.
     - ``make counter-proofs`` (279 pairs) and ``counter-proofs-bad`` (eight
       copies, a forwarded packet at 0x12 and the answers to 0x10 and 0x11
       among them) (run 28)
   * - 38
     - With every cell of release 1.3 locked, a wider size cannot be
       placed, and the plan did not say whether a write to 0x10 latches the
       high half.
     - minor
     - Only the change's own cells are sized, and one that grows or moves
       is placed again on clear sites. Every request to 0x10, read or
       write, latches bits 31:16.
     - the frozen placement check (no cell of release 1.3 moved, resized or
       removed but the listed dead gates), and the ``writes`` case of
       ``make ring-counter`` (runs 28 and 29)
   * - 39
     - The plan put the input logic in a channel west of the LLR column,
       whose pins face east. The column blocks Metal1 to Metal4 from the
       south edge to y = 1,386 um, so the 84 write nets leave at its north
       end and run down its east face, about 2,400 um to ``u_llr_ram_1``'s
       far bits against under 700 um in release 1.4.
     - serious
     - The column stands against the west core edge with its pins east,
       and the LLR ports sit in the west window just north of it, where the
       input logic is placed on the pin side.
     - the candidates' write nets (86 nets, the longest 905 um) and placed
       timing (run 32), and the floorplan check's pin sides on the signed-off
       layout (run 33)
   * - 40
     - Each window was 104 um between footprints and 74 um after the
       halos, and one side of each is a macro's pin edge whose last 220 um
       of pins leave through it. The plan put the ring logic and the output
       stage on those pin strips, and the north window held about 400 cells
       against the ring copies' 97 flip-flops alone.
     - serious
     - The windows are taken from the placed footprints less the halos
       (89 to 90 um), and the ports stand one track apart on the edge's two
       layers from the pinless end, so the logic behind them stays off the
       pin strip.
     - the floorplan stage, which stops when a window cannot hold its
       ports, the floorplan check's sides, layers and order with
       ``square-floorplan-bad``, the global-route overflow (82 tracks in
       run 32, 114 in run 33), and ``square-windows``: 147 to 180 nets of
       ports and facing banks against 221 to 293 tracks, and 3 to 16 cells
       of other units on the facing pin strips (run 33)
   * - 41
     - The inside pair's halo box is 695.5 by 459.5 um. South-west of the
       centre it overlaps the LLR column's halo or ``u_bank_5``'s, so its
       nearest legal place crosses the centre, and the channel where
       ``u_bank_7`` faces ``u_bank_5`` is 68 to 158 um for about 190 nets.
     - serious
     - The pair's place is derived from channels of at least 100 um between
       facing pin edges and 50 um beside a pin strip, the SISO region is
       the L that remains, each bank is mirrored for the shortest gather of
       a data bit's pins, and a second arrangement is judged against it.
       The channel beside the LLR column was widened to 150 um.
     - the pinwheel and columns candidates through global route and the
       five pinwheel floorplans (3,974 tracks of overflow at 50 um, 82 at
       150 um) (run 32), and the floorplan stage's channel check
   * - 42
     - Release 1.4's corrected power is at the goal of 103.0 mW, the clock
       trunk from the south window is about 1 mm longer, and the plan's
       tree rules left out release 1.3's power-built clock tree and power
       recovery stage.
     - serious
     - The derivative runs release 1.3's low-power flow with its power
       recovery stage, the power is read at each candidate's placement and
       before routing, and a miss after three attempts stays listed.
     - the power reads of run 32 and run 33 (90.20 mW corrected at
       placement, 95.91 mW before routing), and ``power-corrected`` with its
       bad copy on the signed-off layout (101.06 mW, run 33)
   * - 43
     - A rotated macro's Metal4 supply stripes run horizontally, parallel
       to the Metal5 straps, which then miss them. An unrotated column of
       two overlaps the rows, so the rotation cannot be avoided.
     - serious
     - A Metal5 strap of the stripe's width lies over each stripe of the
       rotated macros, the core has no Metal5 straps to cut over the
       columns, and the core's TopMetal1 straps cross them at 75.6 um.
     - sign-off's seven grid checks and its IR drop (2.08 mV, run 33)
   * - 44
     - Smaller faults. The clock and reset pins cannot stand at the middle
       of the south edge, which the south row covers. Chains in strips of
       equal width cannot balance. The die range lets the start utilization
       run from 47.1% to 49.1%. The plan did not say why the outline
       departs from the requirements' or why both parts may read IDENT
       0x7D04, and a value of the constraints might rest on release 1.4's
       layout.
     - minor
     - The derivative has its own pin map with the released edges and
       order, chains balanced by length and a core derived from the 48%
       rule with the area it counts named. The specification states the
       outline's scope and why IDENT is shared. The port budgets count from
       the arrival that the constraints measure on the layout being timed.
     - the floorplan check (pin edges and order, chains of 721 and 154),
       the utilization check (47.9%) and sign-off's port budgets (run 33),
       and the specification's section 15
   * - 45
     - A turned single-port frame RAM is 118.78 by 784.48 um with all its
       signal pins on one long edge. Two stacked are 1,569 um tall against a
       core of about 1,300 um, and side by side with both pin edges east one
       pin edge faces the other's back a halo away, with no room for its
       140 nets or capture registers.
     - serious
     - The frame RAMs stand unrotated at the west of the middle band, in N
       and FS.
     - the floorplan check's orientations, with its turned and mirrored
       bad copies (``compact-floorplan-bad``), and the legal placement of
       both arrangements (run 35) and of the layouts of runs 36 to 38
   * - 46
     - With a core of 1,297 to 1,308 um, the channels above and below a
       turned column of 794 um are 27 to 32 um after the halos, against at
       least 50 um beside a pin strip, for about 130 bank nets each. A 50 um
       channel breaks the 48% rule.
     - serious
     - The turned column is dropped. The frame RAMs stand back to back,
       with pins to the north and south channels, or face each other across
       a channel of at least 100 um that holds the input logic, and both
       are judged at global route.
     - both arrangements through global route with the channels' cells,
       nets and overflow (``compact-candidates-table``): back to back 316
       tracks and +0.195 ns, facing 1,392 tracks and +0.322 ns, so back to
       back was chosen (run 35)
   * - 47
     - Release 1.3's SISO region was 73.1% full after placement. Unrotated,
       the frame RAMs are about 100 um wider and the core 30 to 42 um lower,
       so a region of release 1.4's shape loses about 15% of its area and
       would be near 87% full.
     - serious
     - Boxes in the channels above and below the frame RAMs join the SISO
       region, 60 um from the frame RAMs' pin edges and with a 100 um
       corridor beside the banks' pin strips, sized for 72% at the start.
       The frame RAMs stand 70 um from the west edge, where the nets between
       the channels pass.
     - the SISO region's density (71.7% at the floorplan, 73.0% after
       placement) and global-route overflow (316 tracks, against 6,475 at
       30 um with full-height boxes) (run 35)
   * - 48
     - Smaller faults. The core heights were given after rounding to rows
       without saying so. About 160 new flip-flops would cost about 0.4 mW
       ungated, which cancels the frame RAMs' saving. The budget left out
       about 40 hold cells at the 64-bit data inputs. The frame RAMs'
       ``VDD!`` stripes are only about 39 um tall, so the banks' Metal5
       straps miss some of them.
     - minor
     - The rule's height (1,296.29 um) rounds up to 343 rows, so the start
       is 47.98%. The new registers stand under gates opened by a macro
       read and by accepted even and odd beats. The frame RAMs take the
       banks' clock advance, which keeps their data inputs to 38 delay
       cells (136 without it, run 37). Each frame RAM
       orientation has a Metal5 grid of its own, placed from its stripes.
     - the floorplan check's core height, with a bad copy one row taller,
       and the utilization check. The frame RAM energy count (57.89 nJ a
       pair against 80.21 nJ). Sign-off's power, hold slack, seven grid
       checks and IR drop (92.21 mW, corrected 101.99 mW, +0.020 ns and
       0.177%, run 38), and the count of cells on the frame RAMs' inputs
       (``compact-frame-inputs``)
