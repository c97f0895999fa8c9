.. ===========================================================================
.. specification.rst
.. SUNDRESS-TPD block specification
.. ===========================================================================

===================================
SUNDRESS-TPD Specification
===================================

SUNDRESS-TPD is a soft-decision decoder for a three-dimensional product code
of 16 x 16 x 16 positions. Rows along x are extended Hamming (16,11) codes and
rows along y and z are single-parity-check (16,15) codes, so a frame carries
2,475 information bits. Two frames are decoded in lockstep for four
iterations, and each iteration updates the x, y and z rows in turn with exact
min-sum. The block sits between the demodulator's LLR quantizer (west) and the
deframer (east) of an optical inter-satellite modem. It is implemented flat as
the level ``sundress_tpd`` on IHP SG13G2 with ten two-port 512 x 32 SRAM
macros, and the core clock is 118 MHz (8.47 ns) at the slow corner. Release
1.2 is a speed grade with the metal revision's function at 125 MHz (section
12), release 1.3 a low-power revision of it at 118 MHz (section 13), and
release 1.4 the counter revision of release 1.3, with a 32-bit held
CORRECTED_BITS and IDENT 0x7D04 (section 14). Release 2.0 is release 1.4
laid out anew in a square outline of the same area (section 15), and
release 3.0 is release 1.4 with single-port frame RAMs in a smaller outline
(section 16).

1. Function
===========

1.1 Code
--------

Position (x, y, z) has the raster index x + 16y + 256z. Every row along x,
y or z holds 16 code bits.

An x row is a codeword of the extended Hamming code whose parity-check matrix
has, for position x, the column {1, x[3], x[2], x[1], x[0]}. A row c is
therefore a codeword when its weight is even and the XOR of the indices x of
its ones is zero. The transmitter's encoder must use this position order.
The parity positions are x = 0, 1, 2, 4 and 8, and the information positions
are the other eleven.

The four sections of an x row are x = 4s to 4s + 3, for s = 0 to 3. Let p(s)
be the parity of section s and l(s) the XOR of x[1:0] over the ones of section
s. The row is a codeword exactly when p(0) = p(1) = p(2) = p(3) and l(0) XOR
l(1) XOR l(2) XOR l(3) = 0. This is the 8-state trellis of section 3.3.

A y row or a z row is a codeword when its weight is even. Parity is placed at
y = 15 and at z = 15.

The information bits of a frame sit at x in {3, 5, 6, 7, 9, 10, 11, 12, 13,
14, 15}, y < 15 and z < 15, taken in raster order.

1.2 LLR convention
------------------

Every LLR is two's complement. A positive value means that bit 0 is more
likely, and a hard decision is 1 only for a negative value. Channel LLRs are
4 bits (-8 to +7). Stored extrinsics are 4 bits and are saturated to the
symmetric range -7 to +7.

2. Data formats
===============

2.1 Input beat
--------------

An input beat carries eight channel LLRs of one frame in raster order. The
beat index b within a frame is {z, y, x[3]} (0 to 511), and LLR x = 8 x[3] + i
lies in bits 4i + 3 to 4i of ``llr_in_data``. A pair is 1,024 beats, frame 0
first. ``llr_in_first`` is high on beat 0 of frame 0 and low on every other
beat.

2.2 Input buffer word
---------------------

Frame f of the pair being received is written to ``u_llr_ram_f`` at word b,
in the bit order of the beat.

2.3 Cube bank word
------------------

Position (x, y, z) lives in bank (x + y + z) mod 8 at word {z, y, x[3]}. The
fields of a bank word are given in the table below.

=======  ==========  ===============================
Bits     Field       Contents
=======  ==========  ===============================
3:0      ch          channel LLR, frame 0
7:4      ex          x extrinsic, frame 0
11:8     ey          y extrinsic, frame 0
15:12    ez          z extrinsic, frame 0
31:16    as 15:0     the same fields for frame 1
=======  ==========  ===============================

2.4 Output beat
---------------

An output beat carries the hard decisions of one z row of one frame. The
fields are given in the table below.

=======  ==========  ===============================================
Bits     Field       Contents
=======  ==========  ===============================================
15:0     decision    bit z is the decision of position z
16       frame       0 or 1
20:17    x           x of the row
24:21    y           y of the row
25       flag        0 in the base revision (section 2.5)
31:26    spare       0
=======  ==========  ===============================================

2.5 Uncorrected-frame flag
--------------------------

Bit 25 is reserved for the final revision's uncorrected-frame flag. That flag
is known only once all rows of the frame are decided, so it is defined only on
the last beat of each frame (x = 15, y = 15) and is 0 on every other beat, in
both revisions. In the base revision it is 0 on every beat.

3. Decoding
===========

3.1 Schedule
------------

A pair is decoded in twelve passes: x, y, z, x, y, z, x, y, z, x, y, z. A pass
updates one field (ex, ey or ez) of every position of both frames. Passes of
the x type use the Hamming SISO and passes of the y and z types the parity
SISO.

3.2 A-priori value
------------------

The a-priori value of position i of a row is

  lambda(i) = ch(i) + e1(i) + e2(i)

where e1 and e2 are the stored extrinsics of the two other axes (ey and ez in
an x pass, ex and ez in a y pass, ex and ey in a z pass). All extrinsics are
zero at the start of a pair, so lambda = ch in pass 1. lambda lies in -22 to
+21 and is held in 6 bits.

3.3 Hamming SISO
----------------

The cost of bit value v at position i is abs(lambda(i)) when v differs from the
hard decision h(i) of lambda(i), and 0 otherwise. The cost of a codeword is
the sum over its positions. For each position i and value v, M(i, v) is the
least cost of any codeword with bit i equal to v. The raw extrinsic is

  e(i) = M(i, 1) - M(i, 0) - lambda(i)

which equals exact min-sum (max-log-MAP) on the trellis of section 1.1. In
that trellis the state after section s is (q, L), with q the common section
parity and L the XOR of l over the sections so far. Section s moves state
(q, L) to (q, L XOR l) over a branch class (q, l). Each class holds two
patterns of four bits that are complements of each other, so a branch class
metric is the smaller of the pattern's cost and the section's total cost less
it. Forward metrics start at state (q, 0) with cost 0 for both q, and the end
state must be (q, 0). Path metrics are unsigned and never exceed 16 x 22 = 352,
so they fit in 9 bits with no normalization. The plan asked for normalized
metrics, but with four sections the bound above makes normalization
unnecessary, and the result is the same. e(i) lies within -66 to +66, because
every position lies on a codeword of weight 4, and adding that codeword to the
best codeword for one value of bit i gives a codeword for the other value at
an extra cost of at most three magnitudes of 22. The raw extrinsic is carried
in 8 bits.

3.4 Parity SISO
---------------

For a y or z row the raw extrinsic is

  e(i) = s(i) x min over j /= i of abs(lambda(j))

where s(i) is -1 when the XOR of h(j) over j /= i is 1, and +1 otherwise.
This is exact min-sum for the single-parity-check code. e(i) lies within -22
to +22.

3.5 Extrinsic update
--------------------

The stored extrinsic is the raw extrinsic scaled by 3/4 with rounding of the
magnitude and saturated:

  m = min(7, (3 abs(e) + 2) >> 2),   stored = m with the sign of e

so e = 1 gives 1, e = 3 gives 2 and e = 10 gives 7.

3.6 Hard decision
-----------------

Pass 12 writes no extrinsic. For every position it outputs the decision 1
when lambda(i) + e(i) < 0 with the raw, unscaled z extrinsic e(i), and 0
otherwise. In a z pass lambda + e lies within -44 to +43.

4. Architecture
===============

4.1 Units
---------

The units and their instances are given in the table below.

=====================================  ======================  ==========================================
Unit                                   Instance                Contents
=====================================  ======================  ==========================================
Input buffer                           ``u_input_buffer``      beat register, ``u_llr_ram_0``, ``u_llr_ram_1``
Cube store                             ``u_cube_store``        ``u_bank_0`` to ``u_bank_7``, address, write and capture registers
Access crossbar                        ``u_access_crossbar``   read, write and channel rotators
Component SISO                         ``u_component_siso``    a-priori adders, Hamming SISO, parity SISO
Extrinsic update and output            ``u_extrinsic_update``  scaling, saturation, write format, output beat
Sequencer                              ``u_sequencer``         pass, row and half counters, start window
Register ring                          ``u_register_ring``     ring stage and registers in ``ring_clk``
=====================================  ======================  ==========================================

Library parts stand behind the wrappers ``sram_2p_512x32``
(RM_IHPSG13_2P_512x32_c2_bm_bist), ``clock_gate`` (sg13g2_slgcp_1),
``sync_2ff`` and ``reset_sync``.

4.2 Pass timing
---------------

A pass reads 256 rows of both frames as 512 half-rows, one a cycle. The row
order is z then y outermost for x passes, z then x for y passes, and y then x
for z passes, with the half index innermost. A half-row is one word of each of
the eight banks, and the crossbar rotates it by (y + z) mod 8, (x + z) mod 8 or
(x + y) mod 8 for the three pass types. Frame 0's row enters the SISO when the
second half arrives, and frame 1's row follows a cycle later.

Every half-row is written back at a fixed delay L after its read, counted from
the edge at which the bank samples the read address to the edge at which it
samples the write. L must be at most 20 cycles. Each row carries a valid bit
and its pass tag down the pipeline, and every enable and select after the
bank read is decoded from the tags in flight.

The stages of a half-row are given in the table below. Edge n is the end of
cycle n, edge 0 is the edge at which the bank (or, in pass 1, the input
buffer) samples half 0's read address, and half 1 follows one edge later.
LAT is the SISO latency, 7 for the Hamming path and 3 for the parity path.

=================  ===============================================================
Edge               Action
=================  ===============================================================
0                  bank samples the read address
1                  capture register at the macro pins
2                  read rotator and field select; in pass 1 the channel rotator
3                  SISO input register, frame 0 (frame 1 one edge later)
4                  SISO samples frame 0
4 + LAT            SISO output register
5 + LAT            frame 0 scaled; in pass 12 the output beat register
6 + LAT            frame 1 scaled, half 0's write word complete
7 + LAT            write rotator into the port B registers
8 + LAT            bank samples the write
=================  ===============================================================

The loop delay is therefore L = LAT + 8, which is 15 cycles for x passes and
11 cycles for y and z passes, against the limit of 20. In pass 1 the port A
write of ch and zero extrinsics is sampled at edge 3.

The next pass starts its reads in the cycle after the previous pass's last
write. Pass 12 writes nothing, and pass 1 of the next pair reads the input
buffer, so it can start in the cycle after pass 12's last read. In pass 1 the
banks' port A writes the channel LLR with zero extrinsics a few cycles after
the input buffer is read, and port B writes ex at delay L as in every x pass.

4.3 Input flow control
----------------------

The input buffer holds one pair. The next pair is written behind the read
pointer of the current pair's pass 1, so input and decoding overlap. The rules
for ``llr_in_ready`` are the following:

* Ready is low while the core is in reset.
* After a core reset, beats are accepted and dropped until a beat with
  ``llr_in_first`` high arrives. That beat is taken as beat 0 of frame 0.
* Beat b of either frame is accepted only when pass 1 of the pair held in the
  buffer has already read word b, in an earlier cycle, or when no pair is held.
* The last beat of a pair (beat 511 of frame 1) is accepted only when the
  decoder can start that pair exactly D = 3 edges later, counted from the
  edge that accepts the beat to the edge at which the input buffer samples
  pass 1's read of word 0. The latency from a pair's last beat to its last
  decision is therefore fixed.
* From the acceptance of a pair's last beat until its pass 1 has read word 0,
  ready is low.
* A beat with ``llr_in_first`` high in the middle of a pair drops the partial
  pair, counts it in DROP_COUNT and is taken as beat 0 of a new pair.
* A beat with ``llr_in_first`` low while no pair is being received, after a
  reset or after a complete pair, is accepted and dropped. It is not counted.

Ready is high in every cycle in which these rules let the next beat in
sequence be accepted. Ready does not depend on the beat offered, so a marked
beat offered in place of a waiting last beat also waits.

4.4 Output
----------

During pass 12 the block sends one output beat in every cycle, for 512
cycles: for each (y, x) in that order, frame 0's z row and then frame 1's.
``hd_out_valid`` marks each beat and has no back-pressure. ``hd_out_data``
is 0 from the edge at which a core reset takes effect, and holds the last beat
while ``hd_out_valid`` is low.

5. Register ring
================

5.1 Packets
-----------

The ring carries one 32-bit packet with a valid bit per ``ring_clk`` cycle.
The node passes every packet through one register stage. The packet fields are
given in the table below.

=======  ==========  ======================================================
Bits     Field       Contents
=======  ==========  ======================================================
31:28    node        node that the request is for
27       response    0 request, 1 answered
26       write       1 write, 0 read
25:24    zero        0
23:16    address     register address
15:0     data        write data, or the register's value in a response
=======  ==========  ======================================================

The node identity of SUNDRESS-TPD is 4'h6. A valid request (response = 0)
whose node field is 6 is answered in the same stage: the node performs the
write, if any, and sends the packet on with response = 1 and the register's
value after the write in the data field. Every other packet, and every packet
while the ring domain is in reset, is forwarded unchanged. The forwarding
register takes no reset.

5.2 Registers
-------------

The registers are 16 bits wide and are given in the table below.

=======  ===============  ======  ========  ==============================================
Address  Name             Access  Reset     Contents
=======  ===============  ======  ========  ==============================================
0x00     IDENT            RO      0x7D01    block code 0x7D, revision 0x01
0x01     CONTROL          RW      0x0000    bit 0 CLEAR: write 1 to clear the two counters
0x02     PAIR_COUNT       RO      0x0000    pairs whose last decision was sent, mod 65536
0x03     DROP_COUNT       RO      0x0000    partial pairs dropped, mod 65536
0x04     SCRATCH          RW      0x0000    no function
0x10     CORRECTED_BITS   RO      0x0000    reserved for the final and metal revisions
0x11     FAILED_FRAMES    RO      0x0000    reserved for the final and metal revisions
=======  ===============  ======  ========  ==============================================

In the final revision IDENT reads 0x7D02 and in the metal revision 0x7D03,
and both revisions use addresses 0x10 and 0x11 (sections 10.2 and 11). The
speed grade reads as the metal revision (section 12).

Other addresses read 0 and ignore writes, writes to RO registers are ignored,
and CONTROL bits 15 to 1 read 0. CLEAR reads 1 from the write until the core
has cleared the counters, and then returns to 0 by itself. Writing 0 to CLEAR
has no effect. A CLEAR written while one is in progress is held and runs once
more afterwards. A CLEAR written while another is already held is merged with
it. CLEAR reads 0 again at most 1 us after the latest of its write, the
completion of the CLEAR held ahead of it and the end of a core reset. A count
in the same ``clk`` cycle as the clear is counted after it.

PAIR_COUNT and DROP_COUNT are copies of core counters that are refreshed
continuously by a handshake. While the core is out of reset, a copy includes
every counted event more than 1 us before the ``ring_clk`` edge that answers.
The event is the ``clk`` edge that launches the counted output beat, or the
edge that accepts the marked beat. A response carries the copy as it stood
before the ``ring_clk`` edge that answers, and SCRATCH and CONTROL answer with
their value after the write.

A request whose bits 25 and 24 are not 0 is still answered, and those bits are
kept. In a cycle with ``ring_in_valid`` low the data bits are forwarded
unchanged.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks and modes are given in the table below.

=======  ==========================  =========  ===================
Mode     ``scan_en``, ``test_mode``  ``clk``    ``ring_clk``
=======  ==========================  =========  ===================
func     0, 0                        8.47 ns    50 ns, asynchronous
shift    1, 1                        20 ns      20 ns
=======  ==========================  =========  ===================

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every clock.

6.2 Crossings
-------------

The clocks cross only in the register ring, through ``sync_2ff`` and two
four-phase request and acknowledge handshakes with held data:

* Core to ring: the core captures {DROP_COUNT, PAIR_COUNT} into a held
  register and raises a request. The ring side loads the held value on the
  synchronized request and raises an acknowledge.
* Ring to core: CLEAR is a held request. The core clears its counters on the
  synchronized request and raises an acknowledge, after which CLEAR drops.

The held data of a crossing takes no reset, and the core captures new data
only when its request and the synchronized acknowledge are both low and the
core is out of reset.

6.3 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, and ``reset_sync`` synchronizes both their assertion and their
release to the domain's own clock, so the clock must run during reset. Ports
therefore change only at clock edges, and no port accepts a transfer while the
logic behind it is in reset. In ``test_mode`` the synchronizers are bypassed.
A reset takes effect just after the second rising edge of its domain's clock
after the reset input falls, so the logic still acts normally at that edge.
The domain leaves reset just after the second rising edge after the input
rises, and the third edge is the first at which the logic acts.
``llr_in_ready`` rises after that third ``clk`` edge, so a beat offered from
the release is accepted at the fourth. The ring node answers requests sampled
up to the second ``ring_clk`` edge after ``ring_rst_n`` falls and from the
third edge after it rises, and none in between. Each reset must be held low
for at least 510 ns, which is 60 ``clk`` periods (508.2 ns) and 10
``ring_clk`` periods (500 ns) rounded up. This covers the synchronizers and a
full request and acknowledge round trip of either handshake (about 6
``ring_clk`` and 6 ``clk`` periods). A reset may fall before its clock starts,
and the 510 ns then count from the clock's first rising edge.

A core reset alone aborts the pair being decoded and the pair being received.
``llr_in_ready`` and ``hd_out_valid`` are low and ``hd_out_data`` is 0 while
it lasts, and afterwards input framing waits for a marked beat. The ring
keeps forwarding and answering. PAIR_COUNT and DROP_COUNT keep their last
copies during the reset and read 0 after the first refresh that follows it,
and a pending CLEAR is completed.

A ring reset alone returns the ring registers to their reset values. Packets
keep moving through the forwarding register unchanged, and the node answers
no request while in reset. Decoding goes on.

6.4 Scan
--------

Scan is full, with eight chains on ``clk`` (``scan_in[7:0]`` to
``scan_out[7:0]``) and one on ``ring_clk`` (``scan_in[8]`` to
``scan_out[8]``). Flip-flops are replaced by scan flip-flops after the
floorplan and stitched by location after a first global placement. No chain
ends on the first stage of a synchronizer. ``test_mode`` enables every clock
gate and bypasses the reset synchronizers, and the macro enables are held low
while ``scan_en`` is high. In the RTL ``scan_out`` is tied low and ``scan_in``
is unread.

7. Floorplan
============

7.1 Macros
----------

A macro (RM_IHPSG13_2P_512x32_c2_bm_bist) is 685.49 um by 219.77 um, with its
pins on one long edge on Metal2, and it blocks Metal1 to Metal4. The ten
macros take 1.507 mm2. They are placed as given in the table below, none
rotated, with the pin edge facing the logic.

=====================================  ==================================  =========
Place                                  Macros, west to east                Pins face
=====================================  ==================================  =========
North edge row                         ``u_bank_0``, ``u_bank_1``,         south
                                       ``u_bank_2``
South edge row                         ``u_bank_3``, ``u_bank_4``,         north
                                       ``u_bank_5``
Middle band, 30 um off the west edge   ``u_llr_ram_0`` over                north,
                                       ``u_llr_ram_1``                     south
Middle band, 20 um off the east edge   ``u_bank_6`` over ``u_bank_7``      north,
                                       south
=====================================  ==================================  =========

The middle band stands off the core's west and east edges, and the strips
between it and the edges hold no cells. They carry the nets that join the
northern and southern channels beside the middle band: in the west the
input buffer's 32 write-data bits, which reach both LLR macros, and its 64
frame bits, each read from one macro and used for the banks of both
channels, and in the east the read and write buses of the east banks. In
the 10 um die margin alone these nets overflowed global routing by up to 18
tracks a routing cell (run 06), and the west strip is the wider one because
the final revision needs 17 tracks more there than a 20 um strip gives.

The SISO takes one region in the centre, from the north row's pin strips to
the south row's, which other units keep out of. The crossbar's rotators are
free to sit at the sides of that region, where the buses arrive. With the
crossbar inside the region its nets crowded the region's south-west corner
(runs 02 and 03). The capture, address and write registers of
each macro stand along its pin edge. Input logic is placed at the west, the
output stage at the east, the ring logic in a gap of the north row and the
clock entry in a gap of the south row.

Spare cells for metal-only changes, 55 groups of two inverters, a NAND, a
NOR, a multiplexer, a flip-flop and a tie cell (about 1% of the final
revision's cells), stand on a grid over the SISO region and the channels,
with every input tied low. They are placed after the scan chains are
stitched, so no spare flip-flop is in a chain or on the clock tree.

7.2 Layers and power
--------------------

Signals route on Metal1 to Metal5. The power grid uses Metal5 and TopMetal1,
with ``VDDARRAY`` joined to ``VDD``, and the block's supply pins are its
TopMetal1 straps. TopMetal2 is left to the chip, which feeds the grid from its
own TopMetal2 straps where they cross the block's straps of the same net. The
grid is made of the shapes given in the table below.

=========  =====================================  =======  =============  ==============================
Layer      Shapes                                 Width    Pitch per net  Joined to
=========  =====================================  =======  =============  ==============================
Metal1     rails along every row                  0.44 um  7.56 um        TopMetal1, by via stacks
Metal5     horizontal straps over each macro      3.0 um   40 um          macro pins on Metal4,
                                                                          TopMetal1
TopMetal1  upright straps over the core's height  2.2 um   75.6 um        Metal1, Metal5, the chip's
                                                                          TopMetal2
=========  =====================================  =======  =============  ==============================

The static drop limit of 3% per rail, 36 mV at 1.20 V, covers the chip and the
block together, because their drops add. It is shared as given in the table
below.

=====  ======  =====  ==============================================================
Level  Share   Drop   From and to
=====  ======  =====  ==============================================================
Chip   2%      24 mV  its supply pads to the TopVia2 cuts on the block's straps
Block  1%      12 mV  the block's TopMetal1 straps to the pins of its cells and macros
=====  ======  =====  ==============================================================

The block draws 107.0 mW at the typical corner in the testbench's workload
(flow run of commit 7bac921), 89.2 mA per rail. The final revision is
planned at 10% more, 98.1 mA, and this current sizes the grid.

The chip is assumed to cross the block with horizontal TopMetal2 straps 10 um
wide at a pitch of 200 um per net. VSS and VDD straps alternate every 100 um,
placed symmetrically about the block's mid-height, so that the first VSS
strap lies at y = 30.4 um and the first VDD strap at y = 130.4 um. A strap
fed from both of the block's edges carries the current of a 200 um band of
the block and drops most at the block's middle, by

  dV = I x Rs x L x P / (8 x H x W)
     = 98.1 mA x 0.0145 ohm x 2,163.4 um x 200 um / (8 x 1,360.8 um x 10 um)
     = 5.7 mV

where Rs is the sheet resistance of TopMetal2, L and H are the die's width
and height, and P and W are the strap pitch and width. This is under a quarter
of the chip's share, which leaves the chip 18 mV for its pads and its grid up
to the block's edges. Only the ratio P / W sets this drop, and at 20 the straps
take 10% of TopMetal2. Each strap end carries 7.2 mA, or 0.7 mA per um of
width against the kit's limit of 16 mA per um. A crossing holds one column of
five TopVia2 cuts (0.9 um cuts at 1.06 um space, 0.5 um inside both metals),
0.44 ohm, which is counted in the chip's share.

Each TopMetal1 strap carries 3.5 mA at the final revision's current, against
the kit's limit of 33 mA for its width. Between feed points 200 um apart, a
strap that is loaded evenly drops 0.13 mV. A rail meets a TopMetal1 strap of
its net every 75.6 um through a via stack of five cuts on each of Via1 to Via4
and two on TopVia1, about 18 ohm, which carries the current of 75.6 um of row.
Most of the block's drop therefore lies in the rails and their stacks, and it
is highest where registers and clock buffers are packed densely.

The grid has no Metal5 straps over the standard cells. Metal5 runs
horizontally like the rails, so a Metal5 strap over the cells could only join
TopMetal1 straps to one another and would shorten neither the rails nor their
stacks. With every strap fed along its whole length, which makes TopMetal1
ideal, the worst drop falls by only 0.03 mV on VDD and 0.13 mV on VSS, and
that is all that Metal5 straps over the cells could gain. The global route
already fills 19% of Metal5, which is left to the signals. Over the macros,
where Metal1 to Metal4 are blocked, the Metal5 straps cross the macros' Metal4
supply pins and take 13% of Metal5 there, 7% of the core.

The drop that sign-off's ir check computes with the chip's feed points is
given in the table below for the base revision (flow run of commit 7bac921),
with the drop for straps fed along their whole length beside it.

====  ===================  ===================  ==========================
Rail  Chip's feed points   Whole straps fed     Worst point, x and y (um)
====  ===================  ===================  ==========================
VDD   2.69 mV (0.22%)      2.67 mV (0.22%)      1,437.4 and 922.3
VSS   1.52 mV (0.13%)      1.39 mV (0.12%)      1,441.0 and 895.9
====  ===================  ===================  ==========================

Both worst points lie beside the north-west corner of ``u_bank_6``, among
clock buffers of the SISO, and the drop is under a quarter of the block's
share. The grid passes sign-off's grid, routing and DRC checks in the same
run, whose DRC left out the kit's extra rules and the density rules. The final
revision draws 108.0 mW in the same workload and, with the same feed points,
drops 1.72 mV (0.14%) on VDD and 1.51 mV (0.13%) on VSS (flow run of commit
7bac921 with ``REVISION=drop``).

``scripts/feed_points.py`` writes the feed points into
``signoff/power_sources.toml``, which both sign-off configurations include. It
reads the floorplan's DEF and puts a point at every crossing of a chip strap
with a TopMetal1 pin of the same net, 200 on VDD and 203 on VSS. It stops when
a point falls off the routed straps of its net or lies on a strap of the other
net, and when a chip strap crosses the end of a pin. Every supply shape is
made in the floorplan stage, so the points change only with the floorplan.

8. Sizing
=========

8.1 Cells by unit
-----------------

The first synthesis at the slow corner counted the cells given in the table
below (flow run of commit b00d840, before scan replacement). The Hamming path
was synthesized alone first and came to 22,232 cells with 2,666 registers.

======================  ======  =========  ==========  ===========
Unit                    Cells   Registers  Area (um2)  Plan (cells)
======================  ======  =========  ==========  ===========
Input buffer               404        141       9,077        1,000
Cube store               2,670        576      46,025        4,000
Access crossbar          3,428        537      52,728        3,200
Component SISO          27,903      3,274     379,506       23,500
Extrinsic update         1,415        206      21,012        2,000
Sequencer                   83         17       1,441
Register ring              547        158      11,107        2,500
Top level                  151          4       1,372          500
Total                   36,601      4,913     522,267       36,700
======================  ======  =========  ==========  ===========

The planned size is corrected to the measured 36,600 cells. This is above the
requirements' estimate of 31,000, because the Hamming SISO alone takes about
22,000 cells (review finding 7). The SISO is 73% of the cell area.

8.2 SISO width
--------------

The SISO takes 16 positions per cycle. At 8 positions every pass would take
1,024 cycles, so the pair period would be about 12,500 cycles and the latency
about 12,600 cycles, against the limits of 6,400 and 6,600. The width
therefore stays at 16.

9. Budgets
==========

9.1 Throughput and latency
--------------------------

With L = 15 for x passes and 11 for y and z passes, a pair that always finds
a beat ready takes

  P = 12 x 512 + 4 x 15 + 7 x 11 = 6,281 cycles

against the limit of 6,400, a margin of 119 cycles. A source at the line rate
delivers a pair in 1,024 x 6.25 = 6,400 cycles, so the decoder keeps up with
it.

Pass 1 samples its first read D = 3 edges after the last beat is accepted,
pass 12 makes its last read 6,280 edges after that, and the last output beat
leaves 8 edges after pass 12's last read. The latency is therefore

  3 + 6,280 + 8 = 6,291 cycles

against the limit of 6,600. It is the same for every pair, because the last
beat is accepted only when the decoder can start the pair at once.

9.2 Loop
--------

The loop from a bank read to the write-back is L = LAT + 8 (section 4.2),
15 cycles for x passes and 11 for y and z passes, against the limit of 20.
Five flops could still be added on the macro routes of an x pass.

9.3 Macro read path
-------------------

A read is captured by the register at the macro's pins one edge after the
address is sampled. At the slow corner the macro's clock-to-output is 6.90 ns
with its load and 5% derate, against 8.47 - 0.25 = 8.22 ns less the capture
flop's setup of 0.33 ns. The placed slack of this path is +0.85 ns with
ideal clocks (flow run of commit b00d840). The clock tree puts the macro
clock pins 0.60 ns ahead of the registers' mean arrival at the slow corner
and 0.26 ns at the fast corner (run 05). This adds that much to the read
path and to the hold margin of the macro inputs, and takes it from the setup
of the write and address paths into the macros and from the hold of the
capture registers (section 12.4).

9.4 Outline
-----------

Utilization is the standard-cell area at the start of placement, scan
flip-flops included, divided by the core area less the macro area. The
outline is sized so that the final revision starts placement at 48%. Its
synthesized netlist (section 10.3) measures 654,712 um2 at the start of
placement, so

  core area = 654,712 / 0.48 + 1,506,501 = 2,870,484 um2

which at an aspect ratio of 1.6, on the site grid of 0.48 um by 3.78 um,
gives a core of 2,143.20 um by 1,338.12 um (354 rows, aspect 1.602). The final
revision then starts at 48.1% and the base revision, at 593,782 um2, at
43.6%. Both revisions keep this outline, the macro placement and the pins.
The outline and the RTL were frozen together, at RTL commit bd06ac4.

10. Final revision
==================

10.1 Decoding quality
---------------------

The final revision adds a quality check to pass 12 and changes nothing else
that is seen at the ports, so the pair period, the latency and every budget
stay as in section 9. For each frame, pass 12 computes from the decisions the
syndrome of every x row (section 1.1) and the parity of every y row. A frame
is uncorrected when any of these is not zero. z rows are not checked.

Bit 25 of the frame's last output beat (x = 15, y = 15) is 1 for an
uncorrected frame and 0 otherwise, and bit 25 is 0 on every other beat. The
flag is taken in the same cycle as that beat's decisions, so the output stage
keeps its depth.

10.2 Counters
-------------

Two core counters are added, copied to the ring like PAIR_COUNT and cleared by
CLEAR. They are given in the table below, with the metal revision of section
11 beside the final revision.

=======  ===============  ======  ==============================  ==============================
Address  Name             Access  Final revision                  Metal revision
=======  ===============  ======  ==============================  ==============================
0x10     CORRECTED_BITS   RO      decisions that differ from the  as the final revision, mod
                                  hard decision of the channel    65536
                                  LLR, over every frame, mod
                                  65536
0x11     FAILED_FRAMES    RO      uncorrected frames, mod 65536   uncorrected frames, held at
                                                                  0xFFFF until a CLEAR or a
                                                                  core reset
=======  ===============  ======  ==============================  ==============================

IDENT reads 0x7D02 in the final revision and 0x7D03 in the metal revision.
The core-to-ring snapshot carries all four counters, and a core reset treats
the new counters like PAIR_COUNT.

10.3 Size
---------

The final revision is built as a patch on the base RTL. The cells and areas
of both, from synthesis at the slow corner (``make drop-area`` at commit 15180b5), are
given in the table below.

======================  ===========  ===========  ===========  ===========
Unit                    Base cells   Base (um2)   Final cells  Final (um2)
======================  ===========  ===========  ===========  ===========
Extrinsic update              1,415       21,012        2,557       58,675
Register ring                   547       11,107        1,006       18,992
Other units                  34,639      490,148       34,771      493,173
Total                        36,601      522,267       38,334      570,840
======================  ===========  ===========  ===========  ===========

The area grows by 9.3%, and by 10.3% at the start of placement (593,782 um2
to 654,712 um2), because most of the new logic is flip-flops that become
scan flip-flops. The plan's estimate was about 2,500 cells and 8%.

11. Metal revision
==================

11.1 Changes
------------

The metal revision, released as 1.1, changes the final revision (release
1.0) after its base-layer masks are made, so the change lies in the metal and
via layers alone and uses only the spare cells of section 7.1. It is built
with ``REVISION=metal`` and signed off as the level ``sundress_tpd_metal``
with the final revision's limits. The registers of the two revisions are
compared in the table below. The output beats, the pair period, the latency
and every other register stay as in the final revision.

======================  ================================  ==================================
Register                Final revision (1.0)              Metal revision (1.1)
======================  ================================  ==================================
IDENT (0x00)            0x7D02                            0x7D03
FAILED_FRAMES (0x11)    uncorrected frames, mod 65536     uncorrected frames, held at 0xFFFF
                                                          until a CLEAR or a core reset
CORRECTED_BITS (0x10)   decisions that differ from the    unchanged, mod 65536
                        channel's hard decision, mod
                        65536
======================  ================================  ==================================

The ground station polls FAILED_FRAMES about once a second as its alarm
counter. At the line rate of 36,900 frames a second a total loss of decoding
wraps a 16-bit count in 1.8 s, and a poll after a wrap would read too low. The
held value 0xFFFF therefore reads as 65,535 or more uncorrected frames.

11.2 FAILED_FRAMES
------------------

The count rises by one for each uncorrected frame until it reaches 0xFFFF,
and then stays at 0xFFFF while further frames fail. A CLEAR and a core reset
both return it to 0, and only they end the hold. The rule of section 5.2 for
a count in the cycle of a clear applies unchanged. A frame that fails in the
``clk`` cycle of a CLEAR is counted after the clear, also when the count was
held at 0xFFFF, and FAILED_FRAMES then reads 1. The hold therefore gates only
the increment and never the load of a clear. The copy on the ring and its lag
are those of section 5.2, and a ring reset alone does not change the count.

CORRECTED_BITS keeps wrapping mod 65536. At the line rate it can wrap within
0.43 ms, so it gives a rate only to software that reads it at least that
often. The interface document derives this interval (section 3.4), and
section 12.7 gives it for the speed grade.

12. Speed grade
===============

12.1 Part
---------

Release 1.2 is a speed grade of release 1.1 for a second part of the
terminal, which carries 160 Mb/s. A pair holds 8,192 code bits, so at one
pair per 6,400 cycles that rate needs a core clock of 125 MHz (8.00 ns) at
the slow corner. Release 1.1 closes at 8.47 ns with +0.106 ns of setup slack
(run 10) and cannot serve. The grade is built with ``REVISION=fast`` from
``design_fast.json`` and signed off as the level ``sundress_tpd_fast``. It is
laid out anew from its own synthesis, so every mask is new. Releases 1.0 and
1.1 and the base revision stay buildable and signed off as they are.

The grade has the function of release 1.1 cycle for cycle. Its ports, output
beats and registers are those of sections 2, 4, 5, 10 and 11, IDENT reads
0x7D03, and FAILED_FRAMES holds at 0xFFFF until a CLEAR or a core reset. No
pipeline stage is added or removed, so the figures of sections 9.1 and 9.2
keep their values in cycles, as given in the table below.

======================================  ====================  ====================
Figure                                  Release 1.1           Release 1.2
======================================  ====================  ====================
Core clock                              8.47 ns (118 MHz)     8.00 ns (125 MHz)
Line rate, one pair per 6,400 cycles    151 Mb/s              160 Mb/s
Pair period, source always ready        6,281 cycles          6,281 cycles
Pair latency, fixed                     6,291 cycles          6,291 cycles
Loop, x and y or z passes               15 and 11 cycles      15 and 11 cycles
IDENT                                   0x7D03                0x7D03
======================================  ====================  ====================

The grade takes release 1.0's place in the chip, so it keeps release 1.0's
outline (die 2,163.36 by 1,360.80 um, section 9.4), pins, pin order and
supply pins. It is placed in the base revision's floorplan, and the macros
stay as section 7.1 places them.

12.2 Clocks and constraints
---------------------------

Only the core clock changes. The clocks and modes of the grade are given in
the table below.

=======  ==========================  =========  ===================
Mode     ``scan_en``, ``test_mode``  ``clk``    ``ring_clk``
=======  ==========================  =========  ===================
func     0, 0                        8.00 ns    50 ns, asynchronous
shift    1, 1                        20 ns      20 ns
=======  ==========================  =========  ===================

The crossing bounds and the bound on ``rst_n`` follow ``clk`` to 8.00 ns.
Setup uncertainty (0.25 ns), hold uncertainty (0.05 ns), the 5% OCV
derates, the port budgets of section 12.5 and the corners are as in the
other revisions. The grade's constraints are files of its own
(``constraints/fast/``), so the released builds read theirs unchanged.

The reset minimum of 510 ns (section 6.3) still covers 60 ``clk`` periods,
480 ns at 8.00 ns, and 10 ``ring_clk`` periods, so it stays.

12.3 RTL changes
----------------

The grade's RTL is release 1.1's patched copy with each unit of
``fast/rtl/`` put in place of the unit of the same name. ``rtl/``,
``rtl/drop/`` and ``eco/`` are not changed. Timing is gained by copying
registers and by moving logic across a stage boundary that no port or
register shows, in the two changes given in the table below.

=========================================  ======================================  =========
Change                                     Units                                   Registers
=========================================  ======================================  =========
Read selects in one copy per output group  access crossbar                         +96
Scaled extrinsic and decision registered   component SISO, extrinsic update, top   -144
=========================================  ======================================  =========

The grade therefore has 5,716 registers against release 1.1's 5,764.

In release 1.1 a single set of read-stage selects drives the eight read
positions and the channel rotator, and these paths were release 1.0's worst
at sign-off (+0.105 ns at 8.47 ns). The grade holds the rotation, first,
axis, valid, half and frame-1 slot selects in one copy for each of the eight
read positions, and the rotation once more for each bank of the channel
rotator, so that each copy can be placed at its group. The rotation copies
are loaded with ``row_rotation(tag_row_q[1])``, so the rotation's adder
stands before the register and not in the read stage.

In release 1.1 the SISO's output register holds the raw extrinsics and the
a-priori values of the 16 positions (224 bits), and the extrinsic update's
stage scales them, saturates them and forms the decisions before the frame
check. That stage was the worst at the trial's placement (-0.368 ns, run
12). The grade's output register holds the scaled extrinsic (4 bits) and the
hard decision of each position (80 bits in all), formed from the values that
release 1.1's register takes, and the extrinsic update uses them directly.

Both changes keep release 1.1's behaviour cycle for cycle. The top-level
testbench passes its 12 runs at 8.00 ns on the RTL and on the synthesized
and final netlists, the testbench of release 1.2 unchanged (run 14) and the
later one with its new reset sweeps (runs 18 and 20). The equivalence
checker could not pair the copied registers or the moved logic with release
1.1's RTL, for the grade as a whole or for either change alone. The
crossbar change is proved instead by a property check of both crossbars
side by side from an all-zero start (run 14), and the SISO change by an
induction over the SISO and extrinsic update of both releases, whose
invariant states that the grade's output register holds the scaled
extrinsic and decision formed from release 1.1's register and that every
other register is equal (run 17). Sign-off's equivalence check proves the
grade's netlists equal to the grade's own RTL.

12.4 Timing budgets
-------------------

Every path within ``clk`` loses 0.47 ns against release 1.0. The two paths
of release 1.0's routed timing at the slow corner that set the budget are
given in the table below.

================================================  ============  ============  ==================================
Path                                              At 8.47 ns    At 8.00 ns    Means
================================================  ============  ============  ==================================
Crossbar select to its output registers           +0.105 ns     -0.365 ns     select copies (section 12.3)
Macro read to the capture register                +0.295 ns     -0.175 ns     macro clock advance of about 0.9 ns
================================================  ============  ============  ==================================

The other paths were taken from the trial rather than from release 1.0
(run 12). With release 1.1's RTL placed at 8.00 ns and the advance of 0.9 ns
modelled, the worst ends were -0.368 ns into the extrinsic update, -0.092 ns
at a scan output before its port buffer was placed, +0.232 ns on the macro
reads and +0.272 ns in the Hamming trellis. The crossbar's selects read
+1.248 ns there, because placement builds no fan-out trees.

A read leaves the macro 6.90 ns after its clock at the slow corner, with its
load and derate. Against 8.00 - 0.25 = 7.75 ns less the capture flop's
setup of 0.33 ns, this leaves 0.52 ns for the wire and the clock skew, where
release 1.0 had 0.99 ns (section 9.3). No repeater fits, so the capture
registers must stand at the pin edge. The clock tree is asked for 0.65 ns of
macro clock advance, against release 1.0's 0.35 ns, to reach about 0.9 ns at
the slow corner. The extra 0.25 ns gains about 0.24 ns on the read path
after the 5% derate, which covers the 0.18 ns needed.

The larger advance gives the macro inputs more hold margin, because the
registers that drive them are clocked later against the macro. An input with
1.4 ns of hold at the slow corner then needs 0.55 ns of delay in place of
0.80 ns. The cost falls on the setup of the write and address paths into
the macros, which had about 5.8 ns to spare at 8.47 ns over a pin-edge
register and one delay cell. The shorter period and the larger advance take
0.72 ns of it, which leaves about 5.1 ns by this estimate.

The read data also leaves the macro earlier against its capture register's
clock, on a short wire with no delay, so the capture registers lose hold
margin. Their hold must be checked at the fast corner with the macro's
minimum clock-to-output.

The macro paths of the signed-off layout, on sign-off's parasitics
(``make REVISION=fast fast-macro-report``), are given in the table below.
Release 1.0's figures are at 8.47 ns, from the same script on its routed
layout and the parasitics of its sign-off (run 07).

=========================================  ======  ============  ============
Figure                                     Corner  Release 1.2   Release 1.0
=========================================  ======  ============  ============
Macro clock advance                        slow    0.943 ns      0.683 ns
Macro clock advance                        fast    0.416 ns      0.257 ns
Read to capture register, setup slack      slow    +0.600 ns     +0.265 ns
Capture registers, hold slack              fast    +1.705 ns     +1.789 ns
Macro inputs, setup slack                  slow    +3.409 ns     +2.560 ns
Macro inputs, hold slack                   fast    +0.094 ns     +0.088 ns
=========================================  ======  ============  ============

The write and address paths read less than the estimate above and still lie
3.4 ns from the limit, more than release 1.0's 2.6 ns. The capture registers
lost 0.08 ns of hold to the larger advance.

The layout flow needed three changes of its own to close the grade (run 13).
Sign-off's extraction reads 1.87 times the resistance of the flow's
global-route estimates on signal nets and 2.17 times on clock nets, because
it takes every via cut at the kit's 20 ohm where the estimates take 2 ohm.
The grade's estimates take vias at 10 ohm and scale the capacitance by 1.12
at the slow corner and 0.88 at the fast corner, as sign-off does. Setup
(with 0.10 ns of margin) and hold are repaired on the global routes, and the
ECO stage upsizes every clock driver whose pins exceed 0.19 ns of slew at the
slow corner on sign-off's parasitics (three drivers). These settings are the
grade's own (``flow/fast_settings.tcl`` and ``flow/fast_wire_rc.tcl``), and
the released builds keep theirs. The signed-off grade has +0.124 ns of
setup slack (func, slow corner) and +0.079 ns of hold slack (fast corner) on
24,337 timed endpoints (run 14).

12.5 Port budgets
-----------------

The budgets outside the block stay, so the time left inside shrinks with the
period, as given in the table below. Both count from the mean clock arrival
at the registers, and the setup uncertainty of 0.25 ns comes off the time
inside.

===================================================  ==============  ===============  ===============
Ports                                                Outside (ns)    Inside, 8.47 ns  Inside, 8.00 ns
===================================================  ==============  ===============  ===============
``llr_in_valid``, ``llr_in_first``, ``llr_in_data``  input 3.8       4.67             4.20
``llr_in_ready``                                     output 3.8      4.67             4.20
``hd_out_valid``, ``hd_out_data``                    output 4.2      4.27             3.80
``scan_in[7:0]``, ``scan_out[7:0]``                  6.0 in and out  2.47             2.00
``ring_in_*``, ``ring_out_*``                        20.0            30.0             30.0
===================================================  ==============  ===============  ===============

Every port budget passes sign-off in run 14. The skew of the port registers
from the mean arrival is 0.159 ns at the slow corner and 0.112 ns at the
fast corner, within sign-off's limit of 0.5 ns.

12.6 Utilization
----------------

The outline is the grade's binding limit, and its cells may start placement
above the final revision's 48%. The core less the macros leaves 2,867,859 -
1,506,501 = 1,361,358 um2 for cells (section 9.4), so one point of
utilization is about 13,600 um2. The starting utilization was taken from
the trial before any cell was added for timing, as given in the table
below.

===================================================  ==============  ==============  ==============
Figure                                               Release 1.0     Trial (run 12)  Grade (run 14)
===================================================  ==============  ==============  ==============
Cells after synthesis                                38,344          36,688          37,174
Registers                                            5,764           5,764           5,716
Utilization at the start of placement                48.1%           47.5%           47.9%
SISO region density, placed                          72.8%           71.6%           71.3%
SISO region density, global route                    74.4%           73.6%           75.8%
Global-route overflow (tracks)                       999             780             1,449
===================================================  ==============  ==============  ==============

Synthesis at 8.00 ns gave 1,656 fewer cells than release 1.0's at 8.47 ns,
so the trial started below 48%. The grade's synthesis, with the two RTL
changes, gave 486 cells more than the trial and started 0.4 points higher.
The grade's starting utilization is held to at most 48.5% by the floorplan
check and to 48 +- 0.5% by the utilization check (section 17.2), which
leaves it 0.6 points, about 8,200 um2, below the floorplan check's limit. After
placement the grade's utilization is 52.0%, and 54.9% at global route. Its
global-route overflow is an open item, and detailed routing ends with no
violation.

12.7 CORRECTED_BITS
-------------------

CORRECTED_BITS can wrap after 8 pairs at the line rate, which is 51,200
``clk`` cycles on every part. Software that takes a rate from it must read
it at least once in that interval, which is 0.43 ms at 118 MHz and 0.41 ms
at 125 MHz.

12.8 Power and IR drop
----------------------

The power rises with the clock. The power and the static IR drop at the
chip's feed points, in the testbench's workload at the typical corner, are
given in the table below beside release 1.1's.

============================  ======================  ======================
Figure                        Release 1.2 (run 14)    Release 1.1 (run 10)
============================  ======================  ======================
Core clock                    125 MHz                 118 MHz
Power, workload               115.5 mW                108.0 mW
Static IR drop, VDD           1.65 mV (0.138%)        1.73 mV (0.14%)
Static IR drop, VSS           1.56 mV (0.130%)        1.94 mV (0.16%)
============================  ======================  ======================

The power is 7% above release 1.1's for a clock 6% faster. The drop lies
far inside the limit of 3% per rail and the block's share of 1% (section
7.2).

13. Low-power revision
======================

13.1 Part
---------

Release 1.3 is the low-power revision of release 1.1, built with
``REVISION=lowpower`` from ``design_lowpower.json`` and signed off as the
level ``sundress_tpd_lowpower``. It has release 1.1's function cycle for
cycle at 8.47 ns: the same ports, output beats and register map, IDENT
0x7D03, the held FAILED_FRAMES, a pair period of 6,281 cycles, a fixed
latency of 6,291 cycles and loops of 15 and 11 cycles. It keeps release
1.0's outline, pins, pin order, supply pins, TopMetal1 straps and macro
places, and it is laid out anew from its own synthesis, so every mask is
new. Every limit of release 1.1 holds, and the workload power at the typical
corner must be at most 103.0 mW. The RTL is release 1.1's patched copy with
the units of ``lowpower/rtl/`` put in place, and the constraints
(``constraints/lowpower/``) and layout settings
(``flow/lowpower_settings.tcl``) are the revision's own. The released
levels keep their own inputs.

13.2 Power budget
-----------------

Release 1.1 draws 108.0 mW in sign-off, of which the macros take 67.6 mW,
the registers 22.6 mW, the clock buffers 7.2 mW, other buffers and
inverters 6.2 mW, other logic 4.3 mW and hold delay cells 0.15 mW (run 21).
The energy of one macro port on a clock edge, in the kit's typical view,
is given in the table below.

=========================================  ==========
Access of one port, by MEN, WEN and REN    Energy
=========================================  ==========
Read (1, 0, 1)                             36.0 pJ
Write, any bit mask (1, 1, 0)              42.3 pJ
Read and write (1, 1, 1)                   47.6 pJ
Enabled with no strobe (1, 0, 0)           0
Disabled, all low (0, 0, 0)                0
Disabled, REN high (0, 0, 1)               0.32 pJ
Disabled, WEN high (0, 1, 0)               0.54 pJ
Disabled, both high (0, 1, 1)              1.22 pJ
=========================================  ==========

In the workload of 32,753 cycles each bank makes 28,160 reads and 28,160
port B writes, and the input buffer's macros 2,560 of each. These accesses
alone take 18,046 nJ, 65.05 mW, which no change of the design removes, so
the cells other than the macros must draw at most 103.0 - 65.05 - 1.0 =
36.9 mW, where 1.0 mW is the macros' other pins. Release 1.1's cells draw
40.4 mW, so the revision must take 3.5 mW off the cells on top of the
first-pass writes.

Sign-off's power tool multiplies the static probabilities of MEN, WEN and
REN as if they were independent. Where the strobes follow MEN, as in this
revision, it reads about 9 mW below the macros' energy. The revision's power
is therefore also given corrected: sign-off's figure with the macros' clock
pin power from the strobes' probabilities replaced by the energy counted
edge by edge in the RTL workload run, which makes the same accesses
(``make REVISION=lowpower power-corrected``). Release 1.1 reads 109.99 mW
corrected. The goal is held against both figures.

13.3 RTL changes
----------------

The changes are given in the table below with their proofs against release
1.1 (run 23).

==============================  ====================================================  ===========================================
Change                          What it does                                          Proof or cover
==============================  ====================================================  ===========================================
First-pass write                Each word is written once, on port B FIRST_WRITE      testbench; assertions first_write_channel
                                DELAY = 13 edges after its read, with ch, ex and      and first_write_every_word
                                zero ey and ez of both frames and every bit
                                enabled. Port A only reads, and is idle in the
                                first pass.
Channel carry                   The SISO registers the first pass's a-priori value's  the same assertions
                                low four bits (ch, since both extrinsics are zero)
                                under a gate open on first-pass rows; the update
                                and the port B registers carry them under gates
                                of their own. The row tag's spare bit 0 marks the
                                first pass.
Idle strobes                    A port that is not enabled holds WEN and REN low.     SAT proof of the wrapper
80-bit SISO output register     The SISO registers the scaled extrinsic and the       induction on corresponding registers
                                decision (80 bits) in place of the extrinsic and
                                a-priori values (224 bits), as in the speed grade.
Gates on loaded registers       The update's frame registers, the decision beat       induction, gates read as enables
                                register, the ring counters and the held snapshot.
Gate on an always-loaded        The input buffer's capture register, whose macro      assertion capture_gate_closed_hold
register                        outputs change only after a read.
==============================  ====================================================  ===========================================

The crossbar's half-row and SISO input registers are not gated, because they
capture the rotator that tag_row_q selects on the path that closes with
+0.106 ns in release 1.1, and write_data_q is not gated, because the
testbench changes its input between beats, so a gate would change its value
against release 1.1.

13.4 Clock gates
----------------

The revision has 17 gates against release 1.1's five. The new ones, their
enables and the share of ``clk`` cycles in which each is open in the
workload (run 24) are given in the table below. Each enable is the OR of
every condition under which release 1.1's register loads, and test_mode
opens every gate.

=======================================  =========================================  =========  ======
Gate                                     Enable                                     Registers  Open %
=======================================  =========================================  =========  ======
u_extrinsic_update.u_frame0_gate         frame 0 beat outside the last pass         64         43.0
u_extrinsic_update.u_frame1_gate         write_row (frame 1 outside the last pass)  75         43.0
u_extrinsic_update.u_half1_gate          first write-back beat of a row             32         43.0
u_extrinsic_update.u_beat_gate           check_beat                                 32         7.8
u_extrinsic_update.u_channel0_gate       frame 0 beat of the first pass             64         3.9
u_extrinsic_update.u_channel1_gate       write_row of the first pass                64         3.9
u_extrinsic_update.u_channel_half1_gate  first write-back beat of the first pass    32         3.9
u_component_siso.u_channel_gate          Hamming row out of the first pass          64         7.8
u_cube_store.u_channel_gate              update_valid in the first pass             64         7.8
u_input_buffer.u_capture_gate            a read in the cycle before, or reset       64         8.0
u_register_ring.u_count_gate             CLEAR or a counted event                   64         4.4
u_register_ring.u_snapshot_gate          capture, out of reset                      64         2.8
=======================================  =========================================  =========  ======

The five gates of release 1.1 stay as they were: the a-priori and output
gates (93.8% open), the Hamming and parity SISOs' (31.6% and 62.7%) and
the quality check's (7.8%). 1,362 registers stay on the free clock, against
1,818 in release 1.1.

13.5 Layout
-----------

The revision is placed in the base revision's floorplan with release 1.0's
macro places. Its cells start placement at 48.32%, taken from its trial
(run 22): 37,915 cells and 5,857 registers after synthesis, and the channel
carry adds more than the removed port A registers take away. The
utilization check holds 48.3 +- 0.5%. The SISO region is 73.1% full after
placement and 74.4% at global route, and global routing ends with 842 tracks
of overflow, the tightest area at 108%, which detailed routing clears.

Three steps of the flow differ from release 1.0's:

* After placement the core reset is rebuilt as a tree of 82 buffers in three
  levels, in clusters of at most eight pins and of at most 150, 400 and
  1,000 um of half-perimeter, and the later repairs leave it as built,
  because slew repair had strung the reset through up to 50 buffers and
  missed recovery by up to 3.7 ns.
* The clock trees aim at a slew of 0.15 ns, in place of 0.10, and the ECO
  resizes clock drivers whose pins exceed 0.19 ns at the slow corner. The
  macro clock advance asked stays at release 1.0's 0.35 ns, because a
  larger one broke the port registers' clock skew (run 22).
* After the timing ECO a power recovery stage works on sign-off's parasitics
  of the ECO's layout. It removes data buffers and downsizes cells where
  every path through a changed net keeps 0.25 ns of setup and 0.04 ns of
  hold and every changed net stays under 0.20 pF and 1.60 ns, with each
  changed net estimated anew. It leaves clock cells, registers, hold cells,
  port buffers and spares as they are, and routes the changed nets again.

13.6 Power before and after each change
---------------------------------------

The split by class is given in the table below in mW, for release 1.1, the
first trial with the first-pass write, the idle strobes and the update's
gates (A), the trial with the other gates and the new clock settings (e2),
the revision before the power recovery (a3) and after it (run 24).

===========================  =============  ============  =============  ============  ============
Class                        1.1 (run 21)   A (run 22)    B, e2 (22)     C, a3 (22)    Release (24)
===========================  =============  ============  =============  ============  ============
Macros, sign-off             67.57          55.92         55.91          55.76         55.75
Registers                    22.58          21.96         21.92          20.33         20.43
Clock gates                  0.04           0.07          0.07           0.08          0.07
Clock buffers                7.19           7.37          6.32           5.89          6.12
Other buffers and inverters  6.16           7.63          7.27           6.06          5.75
Hold delay cells             0.15           0.72          0.30           0.49          0.14
Other logic                  4.32           4.67          4.75           4.46          4.50
Total, sign-off              108.00         98.33         96.54          93.07         92.77
Total, corrected             109.99         108.47        106.68         103.22        102.91
===========================  =============  ============  =============  ============  ============

The macros gain 3.4 mW counted edge by edge (68.46 to 65.05 mW) and the
cells 3.4 mW (40.43 to 37.02 mW), so the corrected figure falls by 7.1 mW and
meets the goal by 0.09 mW. The hold delay cells varied from 342 to 756
between layouts with the same settings.

13.7 Power and IR drop
----------------------

The revision's power and static IR drop at the chip's feed points, in the
testbench's workload at the typical corner, are given in the table below
beside release 1.1's.

============================  ======================  ======================
Figure                        Release 1.3 (run 24)    Release 1.1 (run 10)
============================  ======================  ======================
Core clock                    118 MHz                 118 MHz
Power, sign-off               92.77 mW                108.0 mW
Power, corrected              102.91 mW               109.99 mW
Static IR drop, VDD           1.89 mV (0.157%)        1.73 mV (0.14%)
Static IR drop, VSS           1.85 mV (0.155%)        1.94 mV (0.16%)
============================  ======================  ======================

The drop lies far inside the limit of 3% per rail and the block's share of
1% (section 7.2).

14. Counter revision
====================

14.1 Part
---------

Release 1.4 is the counter revision of release 1.3, built with
``REVISION=counter`` from ``design_counter.json`` and signed off as the level
``sundress_tpd_counter``. Releases 1.1 to 1.3 all read IDENT 0x7D03, and
their CORRECTED_BITS can wrap within 0.43 ms, so a poll about once a second
gives no correction rate (section 12.7). Release 1.4 therefore reads IDENT
0x7D04 and counts corrections in 32 bits that hold at the top. The RTL is
release 1.3's copy with the units of ``counter/rtl/`` put in place, and the
change is made as a functional ECO on release 1.3's routed layout. The
registers that change are given in the table below.

=======  =================  ======  =========================  =========================================
Address  Name               Access  Release 1.3                Release 1.4
=======  =================  ======  =========================  =========================================
0x00     IDENT              RO      0x7D03                     0x7D04
0x10     CORRECTED_BITS     RO      corrections, mod 65536     bits 15:0 of the 32-bit count
0x12     CORRECTED_BITS_HI  RO      reads 0, writes ignored    bits 31:16 of the count, as latched by
                                                               the last request to 0x10
=======  =================  ======  =========================  =========================================

Both counter registers reset to 0x0000. Everything else that is seen at the
ports and registers stays as in release 1.3 cycle for cycle: the output
beats, FAILED_FRAMES, PAIR_COUNT, DROP_COUNT, CONTROL, SCRATCH, the
forwarding of other nodes' packets, a pair period of 6,281 cycles, a latency
of 6,291 cycles and loops of 15 and 11 cycles.

14.2 Count
----------

The core count adds the corrected decisions of each output beat, up to 16 in
a ``clk`` cycle, and saturates. A sum past 0xFFFFFFFF gives 0xFFFFFFFF, and
the count then stays there until a CLEAR or a core reset. The rule of
section 5.2 for a count in the cycle of a clear applies unchanged, also at
the top, so the corrections of the ``clk`` cycle in which a CLEAR acts are
counted after it. The count after one ``clk`` cycle with n corrections is
given in the table below.

=========================  =================================  ==============
Event in the cycle         Count c before                     Count after
=========================  =================================  ==============
n corrections, 0 to 16     c + n at most 0xFFFFFFFF           c + n
n corrections, 0 to 16     c + n above 0xFFFFFFFF             0xFFFFFFFF
CLEAR and n corrections    any, 0xFFFFFFFF included           n
Core reset                 any                                0
=========================  =================================  ==============

Below the top, bits 15:0 of the count equal release 1.3's CORRECTED_BITS.
In the worst case every decision is corrected, 8,192 a pair at one pair per
6,400 cycles, which is 151 million corrections a second at 118 MHz. The
count then fills in 28 s, so a poll about once a second gives the rate from
the difference of two reads, and 0xFFFFFFFF reads as 4,294,967,295 or more
corrections.

14.3 Reading the count
----------------------

The ring side keeps one 32-bit copy of the count. It is loaded from one
snapshot of the core-to-ring handshake together with the other counters
(section 6.2), with the lag of section 5.2. A request to 0x10 answers bits
15:0 of the copy and latches bits 31:16 of the same copy into
CORRECTED_BITS_HI. The answer and the latch both take the copy as it stood
before the ``ring_clk`` edge that answers, so a refresh at that edge reaches
neither of them. A new count passes the held register and the two flops of
``sync_2ff`` before the copy loads it, so the first three ``ring_clk`` edges
at or after the ``clk`` edge that changes the count still answer the old one.
Every request to 0x10 for this node latches, read or write, and a write to
0x10 changes nothing else. A request to 0x12 answers the latched value. A
write to 0x12 is ignored and answered like a read, and it does not latch.
After a ring reset CORRECTED_BITS_HI reads 0 until the first request to 0x10.

Software reads the count as a read of 0x10 followed by a read of 0x12. The
two halves then come from one copy, also when a refresh or a carry into bit
16 falls between the two reads or at the edge that answers the first. Any
other request to 0x10 between the two reads replaces the latched half, so
the pair must not be interleaved with another reader's requests to 0x10.

14.4 Resets and CLEAR
---------------------

What a CLEAR and each reset do to the count, its ring copy and the latch is
given in the table below. A reset of either domain alone follows section
6.3.

===========  =============================  ==============================  =================
Event        Core count                     Ring copy                       CORRECTED_BITS_HI
===========  =============================  ==============================  =================
CLEAR        0, and the corrections of      follows at the next refresh     unchanged
             its ``clk`` cycle
Core reset   0                              keeps its last value during     unchanged
                                            the reset, 0 from the first
                                            refresh after it
Ring reset   unchanged                      0 until the first refresh       0
                                            after it
===========  =============================  ==============================  =================

14.5 Verification
-----------------

The top-level testbench cannot bring the count near 2^16 within its twelve
runs, so CORRECTED_BITS_HI reads 0 in every run. Its register run reads
IDENT 0x7D04 and requests 0x12 before any request to 0x10, after reads and
writes of 0x10 and after the counters have counted. The counter cases run
at the ports of ``register_ring`` in the unit testbench
``tests/unit/ring_counter_tb.sv`` on the revision's RTL (``make
ring-counter``), one simulation for each case, with ``clk`` at 8.47 ns and
``ring_clk`` at 50 ns. The top of the count is reached by a deposit into the
core count, because 2^28 beats of 16 corrections would take 2.3 s of
simulated time. The cases and the values that they must read are given in
the table below.

=================  ==========================================  ==========================================
Case               Stimulus                                    Expected
=================  ==========================================  ==========================================
ident              both resets released, IDENT written         IDENT 0x7D04, 0 at 0x10 and 0x12
carry              4,095 beats of 16 corrections, one more,    count 0x0000FFF0, 0x00010000,
                   then 8 corrections                          0x00010008
read_across_carry  read of 0x10 at 0x0002FFF0, 16              0x12 reads 0x0002, then the count
                   corrections and a refresh, read of 0x12     0x00030000
answer_edge        count deposited anew in every ``clk``       0x12 equals the read of 0x10 before it,
                   cycle with equal halves, 320 reads of 0x12  and every read of 0x10 gives a count of
                   after one to three reads of 0x10 in         the last 1,050 ns
                   consecutive slots
least_lag          one correction in each of 48 trials, at a   the old count at the first three
                   ``clk`` edge moved through the refresh      ``ring_clk`` edges at or after that
                   cycle, 0x10 read in every ring slot around  ``clk`` edge
                   it
hold               0xFFFFFFF5 and 10 or 16 corrections,        0xFFFFFFFF each time, 0x12 0xFFFF after
                   5,000 beats more, 0xFFFFFFFE and 2, CLEAR,  the CLEAR until 0x10 is read, then 0 and 3
                   3 corrections
clear_cycle        CLEAR from 0xFFFFFFFF with 5 corrections    0, 5 and 5
                   in the ``clk`` cycle before the clear, in
                   it or after it
high_first         0x12 read and written before any request    0, 0 and 0, then 0x0123 and 0x0005
                   to 0x10 at 0x00050123, then 0x10 and 0x12
writes             write to 0x10, write to 0x12 at another     a write to 0x10 latches and leaves the
                   count                                       count, a write to 0x12 changes nothing
core_reset         read of 0x10 at 0x00041230, core reset      0x12 reads 0x0004 during and after the
                                                               reset, the count reads 0 after it
ring_reset         read of 0x10 at 0x00041230, ring reset      0x12 reads 0, then the count 0x00041230
=================  ==========================================  ==========================================

A CLEAR write is sampled 2.0 to 2.9 ns after a rising ``clk`` edge in every
trial, so the core clears in the same ``clk`` cycle each time. The first
CLEAR of ``clear_cycle`` finds that cycle from PAIR_COUNT with a finished
pair in every cycle of a window, and the later ones mark it with a pair in
the cycle before it and in it, so that PAIR_COUNT must read 1.
``make ring-counter-bad`` runs every case on twelve bad copies of the RTL and
passes only when each of them makes a case miss.

15. Square derivative
=====================

15.1 Part
---------

Release 2.0 is a derivative of release 1.4 for chips that give the block a
square slot of the same area. It is built with ``REVISION=square`` from
``design_square.json`` and signed off as the level ``sundress_tpd_square``.
Release 1.4 stays the part for the chip of the requirements.

The derivative has release 1.4's function and RTL. ``design_square.json``
lists the counter revision's files as a whole, and no RTL is changed, so the
ports, output beats and registers are those of section 14 cycle for cycle,
with IDENT 0x7D04, a pair period of 6,281 cycles, a latency of 6,291 cycles
and loops of 15 and 11 cycles. The two parts never share a chip, and their
registers behave alike, so software has no need to tell them apart and both
read the same IDENT.

The block is laid out anew in a square outline by release 1.3's low-power
flow (section 13.5), with its reset tree, clock slew aim, macro clock advance
and power recovery stage, so every mask is new. The layout settings
(``flow/square_settings.tcl``) add only what the square needs to release
1.3's. Every earlier level stays buildable and signed off as it is.

15.2 Outline
------------

The requirements' outline, a rectangle of about 1.6:1, binds releases 1.0
to 1.4 and is unchanged for them (section 9.4). The square is the
derivative's own outline target. Every other target of the requirements
holds for it, the 48% start utilization included, and so does the power goal
of 103.0 mW of releases 1.3 and 1.4. The die must be square within 2% (width
over height 0.98 to 1.02) and take 2,915,000 to 2,973,000 um2, which is
release 1.4's area of 2,943,900 um2 within 1%.

The core is derived from the start utilization and not frozen. Utilization
is counted as in section 9.4, with every flip-flop taken as its scan twin,
because the scan swap comes before placement. The floorplan stage measures
the netlist and sets

  core area = cell area / 0.48 + macro area
            = 663,276 / 0.48 + 1,506,501 = 2,888,326 um2

for a square of 1,699.51 um. Rounded to the nearest site of 0.48 um and row
of 3.78 um, this gives the core in the table below. The margin to the die is
the other levels' 10 um, rounded up to the site and the row. Both sides of
the core round up, so the start utilization comes out at 47.9%.

======================================  ==================================
Figure                                  Value
======================================  ==================================
Cell area, flip-flops as scan twins     663,276 um2
Macro area, ten macros                  1,506,501 um2
Core                                    1,699.68 by 1,701.00 um, from
                                        (10.08, 11.34), 450 rows
Die                                     1,719.84 by 1,723.68 um,
                                        2,964,454 um2
Width over height                       0.998
Start utilization                       47.9%
======================================  ==================================

15.3 Floorplan
--------------

A row of three macros is 2,056 um long and does not fit, while a row of two
with the 10 um gap of two halos takes 1,381 um. The ten pin edges add up to
6,855 um against a core perimeter of 6,801 um, so at least two macros stand
inside. The floorplan is therefore a pinwheel of eight macros at the edges,
a row of two on the north and south edges and a column of two, turned a
quarter, on the west and east edges, each from its own corner, with one
back-to-back pair inside. Every pin edge at the core's edge faces the
interior. The places are given in the table below, as lower left corners
of the footprints and in the DEF's orientations.

=====================================  ==================  ===========  =========
Instance                               Lower left (um)     Orientation  Pins face
=====================================  ==================  ===========  =========
``u_input_buffer/u_llr_ram_1/u_sram``  10.08, 11.34        FE           east
``u_input_buffer/u_llr_ram_0/u_sram``  10.08, 706.86       FE           east
``u_cube_store/u_bank_0/u_sram``       10.08, 1,489.32     N            south
``u_cube_store/u_bank_1/u_sram``       705.60, 1,489.32    N            south
``u_cube_store/u_bank_2/u_sram``       1,489.92, 1,024.38  FW           west
``u_cube_store/u_bank_6/u_sram``       1,489.92, 332.64    E            west
``u_cube_store/u_bank_5/u_sram``       1,023.84, 11.34     FS           north
``u_cube_store/u_bank_4/u_sram``       328.80, 11.34       FS           north
``u_cube_store/u_bank_7/u_sram``       379.68, 332.64      N            south
``u_cube_store/u_bank_3/u_sram``       379.68, 559.44      FS           north
=====================================  ==================  ===========  =========

The LLR macros' one pin edge carries both the input's writes and the first
pass's reads. Their column therefore stands against the west core edge with
its pins east, and the LLR ports enter just north of the column on its pin
side, where the input logic is placed, so no write net wraps the column. The
86 write nets from the input logic to the LLR macros measure 49,108 um in
all, the longest 905 um (run 32).

Where two pin edges face each other across a channel it is at least 100 um
wide, and beside a pin strip at least 50 um, and the floorplan stage stops on
a narrower channel. The inside pair stands 150 um east of the LLR column's
pin edge and 100 um north of the south row's. With a channel of 50 um
beside the column, global routing overflowed by 3,974 tracks, the tightest
area at 137% in that channel where the lower LLR macro's nets turn north,
and with 100 um by 1,147 tracks (run 32), so the channel was widened. Each
bank takes whichever of its two orientations for the wanted pin side brings
the eight banks' pins of one data bit closest together. A bit's pins are
then 1,182 um apart on the mean and 2,276 um at most.

The SISO region is an L north and east of the pair, off the pin strips. It
is drawn in from the strips by one band until its area is the SISO's cells
over 72%, the density that release 1.3's region held at the start of
placement. The SISO's 434,064 um2 of cells then take a region of
603,426 um2, which is 72.7% full after placement.

A second arrangement, with two back-to-back pairs stacked against the east
edge, was taken through global routing beside the pinwheel. It missed setup
by 0.23 ns with 321 tracks of overflow, where the pinwheel met setup with
0.68 ns to spare and 82 tracks, so the pinwheel was chosen (run 32).

The scan chains are balanced by length, the eight ``clk`` chains within two
flip-flops, because strips of equal width hold unequal numbers of
flip-flops where a strip is mostly macro. The 55 spare groups stand on a
grid of 14 by 14 points over the core.

15.4 Windows and pins
---------------------

Each edge keeps one window for its ports, between a macro's pinless short
end and the next macro, less the 5 um halos. The other side of each window
is a macro's pin edge, whose last pins leave through the window. The ports
therefore start at the pinless end, so that the logic behind them can stand
beside that end and off the pin strip.

The ports keep the edges of the other levels and their order along each
edge, taken from the base revision's pin map. They stand from the window's
pinless end, one track apart, on the two layers of their edge in turn. The
windows and the spans of the pin centres are given in the table below,
along the edge from the die's lower left corner.

=====  ====================  ==============  =====  ======================  ======================
Edge   Ports                 Layers          Pins   Window (um)             Span (um)
=====  ====================  ==============  =====  ======================  ======================
West   ``llr_in_*``          Metal3, Metal5  35     y 1,397.32 to 1,487.57  y 1,399.44 to 1,413.72
North  ``ring_*``            Metal2, Metal4  68     x 1,396.06 to 1,484.99  x 1,398.24 to 1,430.40
East   ``hd_out_*``          Metal3, Metal5  33     y 236.11 to 326.36      y 310.80 to 324.24
South  ``clk``, ``rst_n``,   Metal2, Metal4  22     x 234.85 to 323.78      x 311.52 to 321.60
       ``scan_*``,
       ``test_mode``
=====  ====================  ==============  =====  ======================  ======================

The pitch is 0.42 um on the west and east edges and 0.48 um on the north and
south edges.

15.5 Power grid
---------------

The grid keeps the layers, supply pins and IR drop shares of section 7.2. The
core has Metal1 rails and TopMetal1 straps, and no Metal5 straps over the
standard cells, so no core strap crosses a macro column. The rows at the
north and south edges and the inside pair are unrotated, and Metal5 straps
cross their upright Metal4 stripes as in the other levels. A rotated
macro's Metal4 stripes run horizontally, parallel to Metal5, alternating
between ``VDD`` and ``VSS`` every 8.84 um. A Metal5 strap of the stripe's
width therefore lies over each stripe, at offsets read from the macro's pin
shapes as the instance turns them. The core's TopMetal1 straps, 75.6 um
apart per net and so under 100 um, cross the columns and join every macro
strap. The shapes are given in the table below.

=========  =========================================  =======  =============  ==========================
Layer      Shapes                                     Width    Pitch per net  Joined to
=========  =========================================  =======  =============  ==========================
Metal1     rails along every row                      0.44 um  7.56 um        TopMetal1, by via stacks
Metal5     horizontal straps across each unrotated    3.0 um   40 um          macro pins on Metal4,
           macro's upright stripes                                            TopMetal1
Metal5     horizontal straps over each stripe of the  4.42 um  17.68 um       macro pins on Metal4,
           rotated macros (LLR column, ``u_bank_2``,                          TopMetal1
           ``u_bank_6``)
TopMetal1  upright straps over the core's height      2.2 um   75.6 um        Metal1, Metal5, the chip's
                                                                              TopMetal2
=========  =========================================  =======  =============  ==========================

The grid passes sign-off's seven grid checks (run 33), and its static drop
is given in section 15.8.

15.6 Clock
----------

The clock enters at the south window, at x = 311.52 um near the core's
south-west corner, about 1,500 um from the centre of the ``clk`` sinks
(run 32). The trunk is therefore longer than in release 1.4, and the mean
clock arrival at the registers at the slow corner is 2.20 ns against release
1.4's 2.05 ns in sign-off (run 33). The skew of the port registers is
0.19 ns, against 0.55 ns in release 1.4.

The tree builder left the two clock gates of CORRECTED_BITS_HI on the
``ring_clk`` port net beside its seven tree buffers, nine loads against the
library's fanout limit of 8, and sign-off failed the first layout on it. The
clock tree stage therefore puts such gates behind one ``sg13g2_buf_4`` of
their own (``clock_root_split``, in the derivative's settings only).

15.7 Constraints
----------------

The derivative keeps release 1.4's constraints (``constraints/lowpower/``)
with their clocks, modes and port budgets, and adds no timing exception. The
port budgets count from the mean clock arrival at the registers, which the
constraints take from ``at_mean_arrival``. That call measures the arrival on
the layout being timed, so the budgets count from the square's own layout,
at 2.20 ns for ``clk`` and 0.57 ns for ``ring_clk`` at the slow corner and
0.95 ns for ``clk`` at the fast corner. The derates and uncertainties are
those of the limits. No value in the constraints was derived from release
1.4's layout, and none had to be derived again.

15.8 Sign-off figures
---------------------

The derivative gave SIGNOFF PASS with ``--record`` and then with
``--release`` on the layout of commit 7de5556 (run 33). Its figures are
given in the table below beside release 1.4's, in the testbench's workload
at the typical corner for the power and the drop.

=================================  ======================  ======================
Figure                             Release 2.0 (run 33)    Release 1.4 (run 29)
=================================  ======================  ======================
Setup slack, worst                 +0.514 ns               +0.290 ns
Hold slack, worst                  +0.067 ns               +0.053 ns
Power, sign-off                    90.92 mW                92.87 mW
Power, corrected                   101.06 mW               103.01 mW
Static IR drop, worst              2.08 mV (0.17%)         1.88 mV (0.16%)
Cell area                          732,321 um2             744,619 um2
Wire length                        2.71 m                  3.25 m
Global-route overflow              114 tracks              842 tracks
=================================  ======================  ======================

The corrected power counts the macros' clock pins edge by edge (section
13.2), 65.05 mW against sign-off's 54.91 mW, and meets the goal of
103.0 mW. The corrected figure read 90.20 mW at placement and 95.91 mW
before routing (``make REVISION=square square-power-reads``). The power
recovery stage removed 221 buffers and routed 217 nets again.

16. Compact derivative
======================

16.1 Part
---------

Release 3.0 is a derivative of release 1.4 with a smaller die, for chips
that are short of area. It is built with ``REVISION=compact`` from
``design_compact.json`` and signed off as the level
``sundress_tpd_compact``. Release 1.4 stays the part for the chip of the
requirements, and every earlier level stays buildable and signed off as it
is.

Release 1.4's frame RAMs are read only in pass 1, one word a cycle, so half
of their read ports and most of their write ports sit idle. The derivative
holds the pair in two single-port 256 x 64 macros, which take 114,939 um2
less than the two-port ones. Its RTL is release 1.4's, with the input buffer
of ``compact/rtl/`` in place of the counter revision's and the wrapper
``sram_1p_256x64`` added. ``make REVISION=compact compact-design-check``
holds ``design_compact.json`` to release 1.4's files with the new wrapper
added, and to release 1.4's testbench.

The function is release 1.4's cycle for cycle at every port and register,
``llr_in_ready`` included, with IDENT 0x7D04, a pair period of 6,281 cycles,
a latency of 6,291 cycles and loops of 15 and 11 cycles. The lockstep
simulation of section 16.10 holds the two RTLs equal at every port in every
cycle. Both parts therefore read IDENT 0x7D04. Software sees the same
registers on either, answering in the same cycles, so it has no need to
tell them apart, and the parts differ only in area.

The block is laid out anew by release 1.3's low-power flow (section 13.5),
with its reset tree, clock slew aim, macro clock advance and power recovery
stage, so every mask is new. The layout settings
(``flow/compact_settings.tcl``) add only what the derivative needs to
release 1.3's.

16.2 Frame RAMs
---------------

The frame RAMs of both releases are compared in the table below. The eight
cube banks are unchanged.

========================================  ==================================  ==================================
Item                                      Release 1.4                         Release 3.0
========================================  ==================================  ==================================
Master of the frame RAMs                  RM_IHPSG13_2P_512x32_c2_bm_bist     RM_IHPSG13_1P_256x64_c2_bm_bist
Size                                      685.49 by 219.77 um                 784.48 by 118.78 um
Wrapper                                   ``sram_2p_512x32``                  ``sram_1p_256x64``
Word a of frame f                         beat a                              beats 2a (bits 31 to 0) and
                                                                              2a + 1 (bits 63 to 32)
Accesses of each frame RAM a pair         512 writes and 512 reads            256 writes and 256 reads
Macro area of the block                   1,506,501 um2                       1,391,562 um2
Clock-to-output, slow corner, unloaded    6.56 ns                             5.15 ns
========================================  ==================================  ==================================

For this release the rule of section 2.2 reads as follows. Frame f of the
pair being received goes to ``u_llr_ram_f``, with beat 2a in bits 31 to 0
of word a and beat 2a + 1 in bits 63 to 32, each in the bit order of the
beat. Every write sets all 64 bits of the mask.

The wrapper ties the delay select (``A_DLY``) high and the BIST inputs low,
as the two-port wrapper does. The write and read strobes are held low with
the macro enable, because a clock edge with ``A_MEN`` low and a strobe high
draws energy (section 13.2). The read strobe is low in a write, so the data
outputs hold the last word read through a write. ``scan_en`` blocks every
access.

16.3 Frame RAM schedule
-----------------------

A single-port macro cannot read and write in one cycle, so pass 1 and the
input take the frame RAMs in turns. Pass 1 issues the half-rows h = 0 to
511 one a cycle, as in release 1.4. A half-row issued in cycle I sets
``read_q`` in cycle I + 1. For an even h both frame RAMs are read in that
cycle, at word h / 2 (``ram_read`` is ``read_q`` with address bit 0 low).
At the edge that ends cycle I + 2 the low half of each word loads the frame
register and the high half loads ``high0_q`` or ``high1_q``, under a gate
that only a macro read opens. The frame register therefore holds half-row h
in cycle I + 3, as in release 1.4. The odd half-row h + 1, issued in cycle
I + 1, reads no macro. The frame register loads it from the held high half
at the edge that ends cycle I + 3 and holds it in cycle I + 4. The pass
keeps its read pointer, the edge table of section 4.2 and its loop delays,
and the macro reads of pass 1 fall in every other cycle.

An accepted even beat waits in ``even_data_q``. An accepted odd beat loads
``write_data_q`` with itself in bits 63 to 32 above the even beat, together
with the word address (beat bits 8 to 1), and sets the write flag of its
frame RAM. The even-beat register and the write register with its address
are each under a gate that only an accepted beat of their kind opens. The
write goes out in the next cycle in which the frame RAMs
are not read. Macro reads come at most every other cycle, so a write waits
at most one cycle, and the register is free again before the next odd beat
can be accepted, two cycles later at the soonest. Frame 0's 512 beats trail
the reads of pass 1, so frame 1's beats are accepted only after pass 1 has
read word 511, and only frame 0's writes can meet a read.

The rules for ``llr_in_ready`` are those of section 4.3, unchanged. Word a
is written only after pass 1 of the pair before has read half-rows 2a and
2a + 1, which is release 1.4's rule for each beat. The last word of a pair is written at the edge after its beat is accepted, two
edges before pass 1 of that pair samples its first read (D = 3).

The cycle table below follows half-rows 2a and 2a + 1 of pass 1 and frame
0's beats 2c and 2c + 1 (c < a), whose write meets the read of word a and
waits one cycle. Cycle 0 is the cycle in which half-row 2a is issued, and
each register of the fifth column is loaded at the edge that ends its
cycle. The next half-row, 2a + 2, is issued in cycle 2 and read in cycle 3.

=====  ===============  ===============  ===========================  ========================================  ===============
Cycle  Pass 1 issues    Input accepts    Frame RAMs                   Loaded at the end of the cycle            Frame register
=====  ===============  ===============  ===========================  ========================================  ===============
-1                      beat 2c                                       ``even_data_q`` with beat 2c
0      half-row 2a      beat 2c + 1                                   ``read_q`` with address 2a,
                                                                      ``write_data_q`` with word c for
                                                                      ``u_llr_ram_0``
1      half-row 2a + 1                   both read word a, the        address 2a + 1
                                         write of word c waits
2                                        ``u_llr_ram_0`` writes       frame registers with bits 31 to 0,
                                         word c                       ``high0_q`` and ``high1_q`` with bits
                                                                      63 to 32
3                                                                     frame registers with ``high0_q`` and      half-row 2a
                                                                      ``high1_q``
4                                                                                                               half-row 2a + 1
=====  ===============  ===============  ===========================  ========================================  ===============

The input buffer checks the schedule with the assertions given in the table
below.

=========================  ==================================================================
Assertion                  Fails when
=========================  ==================================================================
``read_and_write``         a frame RAM is read and written in the same cycle
``write_reloaded``         an odd beat is accepted while the previous write still waits
                           behind a read
``write_ahead_of_read``    word a is written before pass 1 has read half-row 2a + 1
=========================  ==================================================================

The new registers (64 capture bits, the 32-bit even-beat register and the
64-bit write register with its address) would cost about 2.5 uW a
flip-flop ungated, and they stand under the gates above to avoid that.
Counted edge by edge in the testbench's workload, the frame RAMs take 57.89 nJ a
pair against release 1.4's 80.21 nJ, which is 1.088 mW against 1.508 mW
with pairs back to back (``make compact-frame-energy``).

16.4 Outline
------------

The outline keeps release 1.4's core width of 2,143.20 um, so the rows of
three banks and the ports of the north and south edges keep their places.
The height is derived from the 48% start utilization, counted as in section
9.4 with every flip-flop as its scan twin, because the scan swap comes
before placement. The floorplan stage measures the netlist and sets

  core height = (macro area + cell area / 0.48) / core width
              = (1,391,562 + 665,593 / 0.48) / 2,143.20 = 1,296.29 um

which rounds up to 343 rows of 3.78 um. The margin to the die is the other
levels' 10 um, rounded up to the site and the row. The outline is given in
the table below (run 35, from the floorplan's outline report).

======================================  ==================================
Figure                                  Value
======================================  ==================================
Cell area, flip-flops as scan twins     665,593 um2
Macro area, ten macros                  1,391,562 um2
Core                                    2,143.20 by 1,296.54 um, from
                                        (10.08, 11.34), 343 rows
Die                                     2,163.36 by 1,319.22 um,
                                        2,853,948 um2
Width over height of the core           1.653
Start utilization                       47.98%
======================================  ==================================

The height rounds up to whole rows, so the start utilization is just under
48%, and one row fewer would start at 48.26%. The die takes 3.06% less area
than release 1.4's 2,943,900 um2 (release 2.0 takes 2,964,454 um2) and lies
inside the locked range of 2,820,000 to 2,890,000 um2. The core's width over
height must stay within 1.5 to 1.7, long in x as the requirements' outline
is. Every other target of the requirements holds for the derivative, and so
does the power goal of 103.0 mW of releases 1.3 and 1.4.

16.5 Floorplan
--------------

A turned frame RAM is 118.78 um wide and 784.48 um tall, with all its signal
pins on one long edge. Two stacked are 1,569 um tall against a core of
1,296.54 um. Side by side with both pin edges east, one pin edge faces the
other's back a halo away, and facing each other across a channel they leave
channels of about 30 um above and below, where a pin strip needs at least
50 um (review cases 45 and 46). The frame RAMs therefore stand unrotated at
the west of the middle band, and the banks keep release 1.4's places,
derived from the outline as there. The places are given in the table below,
as lower left corners of the footprints and in the DEF's orientations.

=====================================  ==================  ===========  =========
Instance                               Lower left (um)     Orientation  Pins face
=====================================  ==================  ===========  =========
``u_cube_store/u_bank_0/u_sram``       10.08, 1,084.86     N            south
``u_cube_store/u_bank_1/u_sram``       705.60, 1,084.86    N            south
``u_cube_store/u_bank_2/u_sram``       1,467.36, 1,084.86  N            south
``u_input_buffer/u_llr_ram_0/u_sram``  80.16, 661.50       FS           north
``u_cube_store/u_bank_6/u_sram``       1,447.20, 662.72    FS           north
``u_input_buffer/u_llr_ram_1/u_sram``  80.16, 535.16       N            south
``u_cube_store/u_bank_7/u_sram``       1,447.20, 432.95    N            south
``u_cube_store/u_bank_3/u_sram``       10.08, 11.34        FS           north
``u_cube_store/u_bank_4/u_sram``       705.60, 11.34       FS           north
``u_cube_store/u_bank_5/u_sram``       1,467.36, 11.34     FS           north
=====================================  ==================  ===========  =========

The frame RAMs stand back to back with their pins to the north and south
channels, as in release 1.4, and 70 um from the core's west edge against
release 1.4's 30 um. The crossbar's and the cube store's nets between the
north and south channels pass the frame RAMs there, and at 30 um that edge
channel overflowed global routing by about 2,250 tracks (run 35). The strip
holds no cells.

The SISO region's main box spans (874.56, 249.48) to (1,437.12, 1,065.96),
between the middle row's macros and from the south row's pin strip to the
north row's, as in release 1.4. The frame RAMs are 99 um wider and the core
41.58 um lower than in release 1.4, so two boxes in the channels above and
below the frame RAMs join it from the west, from x = 330.72 um, in y 839.16
to 963.90 um in the north and 351.54 to 476.28 um in the south. They keep
about 60 um from the frame RAMs' pin edges and leave a corridor of about
100 um beside the banks' pin strips, through which the crossbar reaches the
SISO. Their reach is set so that the region's area is the SISO's cells over
72%. The SISO's 426,908 um2 of cells then take a region of 594,996 um2,
which is 71.7% full at the floorplan and 73.0% after placement, against
release 1.3's 73.1%.

A second arrangement, with the frame RAMs facing each other across a
channel that holds the input logic and the capture registers and the west
ports in front of it, was taken through global routing beside the
back-to-back pair with the same region rules (run 35). Its channel is
105.84 um, the 100 um asked for rounded outward to the rows. The figures of
both are given in the table below at the slow corner. The placed slack is read with ideal clocks,
before the macro clock advance and the repair, with the scan flip-flops,
the clock gates, the derates and the setup uncertainty. The channels run
from the core's west edge to the frame RAMs' east end, and the lengths are
Manhattan distances between pins
(``make REVISION=compact compact-candidates-table``). The power is the
flow's own at the typical corner with ideal clocks and the workload
activity of run 36's sign-off, for the standard cells alone.

======================================================  ===============  ===============
Figure                                                  Back to back     Facing
======================================================  ===============  ===============
Worst slack, placed                                     -3.588 ns        -0.181 ns
Worst slack after global route                          +0.195 ns        +0.322 ns
Global-route overflow                                   316 tracks       1,392 tracks
SISO region density, placed                             73.0%            73.1%
Cells in the north and south channels                   50.2%, 44.8%     46.0%, 46.1%
Nets in the north and south channels                    8,772, 6,511     6,621, 5,736
Overflow in the north and south channels                33, 3 tracks     42, 65 tracks
Input port to frame RAM pin, mean and longest           291, 460 um      302, 473 um
Frame RAM pin edge to bank pin edge, mean and longest   1,214, 1,887 um  1,214, 1,818 um
Power of the cells, placed                              25.01 mW         26.76 mW
======================================================  ===============  ===============

The back-to-back pair was chosen, because its overflow is 4.4 times lower
and both meet setup after global route. Its placed slack is lost on SISO
paths into the long, thin channel boxes, and the repair after the clock
tree wins it back. In the first trials the frame RAMs
stood 30 um from the west edge and the channel boxes took the channels'
full height. After global route the pair back to back then gave -0.597 ns
with 6,475 tracks of overflow and facing +0.282 ns with 10,340. At 70 um
with full-height boxes they gave -0.130 ns with 2,459 tracks and -0.840 ns
with 13,685.

The scan chains are balanced as in release 1.4, with 737 or 738 of the
6,051 scan flip-flops on each ``clk`` chain and 154 on ``ring_clk``.

16.6 Pins
---------

The ports keep the sides, the order along each side and the spacing of the
other levels' pin map, which the base revision's floorplan writes
(integration notes, section 2.4). The core is as wide as release 1.4's, so
the north and south ports stand at the map's x, and the east ports, which
lie in the south channel, at the map's y. The 35 west
ports keep the map's spacing and stand at the foot of the channel above the
frame RAMs, 124.74 um lower than in the map, as the map has them at the
foot of its north channel. The north ports move down with the die's top
edge. The edges are given in the table below, with the spans of the pin
centres along each edge.

=====  ====================  ========  =====  ========================
Edge   Ports                 Layer     Pins   Span (um)
=====  ====================  ========  =====  ========================
West   ``llr_in_*``          Metal3    35     y 800.52 to 841.68
North  ``ring_*``            Metal4    68     x 1,399.20 to 1,467.36
East   ``hd_out_*``          Metal3    33     y 280.14 to 435.54
South  ``clk``, ``rst_n``,   Metal4    22     x 1,391.52 to 1,466.40
       ``scan_*``,
       ``test_mode``
=====  ====================  ========  =====  ========================

Every pin lies wholly inside the die, against its edge. The floorplan of
run 36 had centred the north and east pins on the die's edge, so that half
of each stood outside it. The floorplan check found this on that layout,
and the pins were moved inside before run 37.

16.7 Power grid
---------------

The core and the banks have release 1.4's grid (section 7.2), with Metal1
rails, TopMetal1 straps 2.2 um wide at 75.6 um per net and the banks'
Metal5 straps 3 um wide at 40 um. The frame RAMs' supply pins are upright
Metal4 stripes as on the banks, but their ``VDD!`` stripes are only
38.83 um tall and their ``VDDARRAY!`` stripes 73.31 um, so the banks'
straps would miss some of them. Each orientation of the frame RAMs
therefore has a grid of its own, with Metal5 straps 3 um wide at 40 um per
net. The first ``VDD`` strap lies on the middle of the ``VDD!`` stripes'
span, and each ``VSS`` strap halfway between two ``VDD`` straps, so that
every ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripe is crossed. The spans and
straps are given in the table below, from each frame RAM's lower edge as
placed.

===========  ===================  ===================  ===================  ==============
Orientation  ``VDD!`` (um)        ``VDDARRAY!`` (um)   ``VDD`` straps (um)  ``VSS`` straps
                                                                            (um)
===========  ===================  ===================  ===================  ==============
N            0 to 38.83           45.47 to 118.78      19.41, 59.41, 99.41  39.41, 79.41
FS           79.95 to 118.78      0 to 73.31           19.37, 59.37, 99.37  39.37, 79.37
===========  ===================  ===================  ===================  ==============

The grid passed sign-off's seven grid checks, and the static drop was
2.13 mV (0.177%) on the released layout (run 38).
``scripts/feed_points.py`` writes the chip's feed points for this grid into
``signoff/power_sources_compact.toml``, 170 on ``VDD`` and 174 on ``VSS``.

16.8 Clock
----------

The banks keep release 1.4's macro clock advance of 0.35 ns, which the tree
realizes as 0.361 ns (run 38). The frame RAMs' clock-to-output is 1.41 ns
shorter than the banks', so their reads need no advance, but their inputs'
hold does. Without one (run 37) their 64-bit data inputs took 136 delay
cells, so they take the banks' advance of 0.35 ns (``frame_clock_advance``
in the layout settings), realized as 0.381 ns, which their inputs' setup
slack of over 3 ns allows. Their data inputs then take 38 delay cells and
their address inputs 5 (``make REVISION=compact compact-frame-inputs``).
The capture registers stand at the frame RAMs' pin edges.

16.9 Constraints
----------------

The derivative keeps release 1.4's constraints (``constraints/lowpower/``)
with their clocks, modes and port budgets, and adds no timing exception.
The port budgets count from the mean clock arrival that the constraints
measure on the layout being timed (section 15.7), so no value was derived
from release 1.4's layout, and none had to be derived again.

16.10 Verification
------------------

The locked testbench runs unchanged on the derivative. Its results and
those of the checks that compare the derivative with release 1.4 or test
its input buffer alone are given in the table below. The targets run with
``make REVISION=compact``.

==========================  ===============================================================
Check                       Result
==========================  ===============================================================
Locked testbench            16 of 16 runs, pair period 6,281 cycles, latency 6,291 cycles,
                            spread 0
``compact-lockstep``        release 1.4's RTL and the derivative's in one simulation, 21
                            runs, 653,715 ``clk`` cycles and 69 pairs, every output port
                            equal in every cycle
``compact-lockstep-bad``    five bad copies of the input buffer, each caught at a port
``compact-assert-bad``      ``read_and_write`` fails 40 times on a bad copy in the
                            line-rate run
``compact-unit``            unit test of the input buffer, 6 of 6 runs on release 1.4's
                            unit and the derivative's, with the frame RAM pins checked
``compact-unit-bad``        six bad copies, each caught
``compact-coverage``        29 of the 29 reachable branch arms of the input buffer and the
                            wrapper
Mutants of sign-off         28 of 30 caught and 16 of 20 in control logic, against 26 and
                            14, with 99.2% of lines and 97.9% of branches covered
``compact-frame-energy``    frame RAMs 57.89 nJ a pair against release 1.4's 80.21 nJ
==========================  ===============================================================

The line-rate run catches the bad copy of ``compact-assert-bad``, because
the workload's source is always ready, and reads and writes then alternate
without meeting. Mutants 16 (``A_REN`` high in every write of
``u_llr_ram_1``) and 105 (the enable of ``u_llr_ram_1`` stuck at 1) survive
the locked testbench because they change no port, and the unit test's pin
checks catch both. The lockstep and unit tests, their traffic and their bad
copies are described in the Compact Derivative Tests.

16.11 Sign-off figures
----------------------

The derivative gave SIGNOFF PASS with ``--record`` and with ``--release``
on the layout of run 38. Its figures are given in the table below beside
release 1.4's, in the testbench's workload at the typical corner for the
power and the drop.

=================================  ======================  ======================
Figure                             Release 3.0 (run 38)    Release 1.4 (run 29)
=================================  ======================  ======================
Setup slack, worst                 +0.249 ns               +0.290 ns
Hold slack, worst                  +0.020 ns               +0.053 ns
Power, sign-off                    92.21 mW                92.87 mW
Power, corrected                   101.99 mW               103.01 mW
Static IR drop, worst              2.13 mV (0.177%)        1.88 mV (0.16%)
Wire length                        3.08 m                  3.25 m
DRC and LVS                        clean                   clean
=================================  ======================  ======================

The layout holds 45,777 cells. The locked testbench measured a pair period
of 6,281 cycles, a latency of 6,291 cycles and a spread of 0, which are
release 1.4's figures.

17. Verification and sign-off
=============================

17.1 Testbench and model
------------------------

The reference model (``model/``) implements sections 1 to 4 bit for bit and
writes the test pairs. It also holds the counters and IDENT of every
revision (sections 5.2, 10.2, 11 and 14). The top-level testbench (``tb/``)
compares every output beat with the model's and checks the port rules of the
interface document. Its runs are listed in its own README.

17.2 Checks beside the sign-off command
---------------------------------------

The sign-off command judges function, logic, timing, layout and the decks.
The checks that it does not make are run by the project's own scripts and are
given in the table below.

=====================  ============================================================
Check                  Rule
=====================  ============================================================
``reset-xcheck``       four-state simulation of the RTL and the netlist from an
                       unknown state: no control output is unknown after both
                       resets
``loop-latency``       the write-back delay at the bank pins is constant per pass
                       type and at most 20 cycles
``utilization``        utilization at the start of placement (sections 9.4,
                       12.6, 13.5, 15.2 and 16.4)
``scan-shift``         a pattern shifts through every chain of the stitched
                       netlist with the length of the chain list
``check-floorplan``    macro places and orientation, pin sides, keep-outs,
                       routing layers and scan cells of the placed design. The
                       square derivative's check adds the square outline, the
                       48% start, the channels and the pin order (section 15).
                       The compact derivative's adds the core height from the
                       48% rule, the aspect ratio, the die range, the frame
                       RAMs' arrangement, release 1.4's bank places, the pin
                       order and spacing with every pin inside the die, and
                       the chains (section 16)
``clock-report``       skew at the port registers, insertion delay and the
                       macro clock advance at the slow and fast corners
``power-corrected``    the low-power revision's power with the macros' clock pin
                       energy counted edge by edge meets the goal (section 13.2)
``square-workload-``   the square derivative's pair period, latency and spread
``equal``              equal release 1.4's recorded figures
``compact-workload-``  the same for the compact derivative
``equal``
``compact-lockstep``   release 1.4's RTL and the compact derivative's give equal
                       outputs at every port in every cycle (section 16.10)
=====================  ============================================================

The block is implemented flat, so flat timing across a hierarchy does not
apply to it. Its IR-drop limit of 3% per rail is shared with the chip, and
the block's share is 1% (section 7.2). Sign-off judges the drop against the
whole 3%, and the block's figures are read against its 1% share.
