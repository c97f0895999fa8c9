.. ===========================================================================
.. interface.rst
.. Ports, registers and ordering rules of SUNDRESS-TPD
.. ===========================================================================

===============================
SUNDRESS-TPD Interface
===============================

1. Ports
========

The ports of ``sundress_tpd`` are given in the table below. Budgets apply in
the functional mode and count from the mean clock arrival at the registers.

====================  =====  =====  ============  =====  ======================
Port                  Dir    Width  Clock         Edge   Budget
====================  =====  =====  ============  =====  ======================
``clk``               in     1                    south
``rst_n``             in     1      clk           south  asynchronous
``llr_in_valid``      in     1      clk           west   input 3.8 ns
``llr_in_first``      in     1      clk           west   input 3.8 ns
``llr_in_data``       in     32     clk           west   input 3.8 ns
``llr_in_ready``      out    1      clk           west   output 3.8 ns
``hd_out_valid``      out    1      clk           east   output 4.2 ns
``hd_out_data``       out    32     clk           east   output 4.2 ns
``ring_clk``          in     1                    north
``ring_rst_n``        in     1      ring_clk      north  asynchronous
``ring_in_valid``     in     1      ring_clk      north  input 20 ns
``ring_in_data``      in     32     ring_clk      north  input 20 ns
``ring_out_valid``    out    1      ring_clk      north  output 20 ns
``ring_out_data``     out    32     ring_clk      north  output 20 ns
``scan_en``           in     1                    south  static in func
``test_mode``         in     1                    south  static in func
``scan_in``           in     9      clk, ring     south  6 ns in shift
``scan_out``          out    9      clk, ring     south  6 ns in shift
====================  =====  =====  ============  =====  ======================

Scan chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``.

2. Input and output
===================

The input is a valid and ready stream. A beat is transferred at a ``clk``
edge where ``llr_in_valid`` and ``llr_in_ready`` are both high. The beat
format and the acceptance rules are given in the specification (sections 2.1
and 4.3). ``llr_in_valid`` may fall without a transfer, and the data need not
be held while ready is low.

The output is a valid stream without back-pressure. During pass 12 of each
pair ``hd_out_valid`` is high for 512 consecutive cycles, and the beats come
in the order of the specification (section 4.4). ``hd_out_data`` is 0 from
the edge at which a core reset takes effect, and holds the last beat while
``hd_out_valid`` is low.

The fixed figures measured at the ports are given in the table below.

===================================  ==========  ===============================
Figure                               Value       Condition
===================================  ==========  ===============================
Pair period                          6,281       source always ready
Pair latency                         6,291       last input beat to last output
Start delay D                        3           accepted beat to pass 1 read
===================================  ==========  ===============================

3. Ring
=======

3.1 Packets
-----------

The ring port passes one packet per ``ring_clk`` cycle with a one-cycle
delay. The packet format, the node identity and the access rules are given in
the specification (section 5).

3.2 Registers
-------------

The registers of the base revision, the final revision (release 1.0), the
metal revision (release 1.1) and the counter revision (release 1.4) are
given in the table below. Releases 1.2 and 1.3 read as the metal revision.
Every register is 16 bits wide and resets to 0x0000 except IDENT, which
tells the revisions apart. Other addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 14 6 18 18 18 18

   * - Address
     - Name
     - Access
     - Base revision
     - Final revision (1.0)
     - Metal revision (1.1)
     - Counter revision (1.4)
   * - 0x00
     - IDENT
     - RO
     - 0x7D01
     - 0x7D02
     - 0x7D03
     - 0x7D04
   * - 0x01
     - CONTROL
     - RW
     - bit 0 CLEAR clears PAIR_COUNT and DROP_COUNT
     - bit 0 CLEAR clears the four counters
     - as the final revision
     - as the final revision
   * - 0x02
     - PAIR_COUNT
     - RO
     - pairs whose last decision was sent, mod 65536
     - as the base revision
     - as the base revision
     - as the base revision
   * - 0x03
     - DROP_COUNT
     - RO
     - partial pairs dropped, mod 65536
     - as the base revision
     - as the base revision
     - as the base revision
   * - 0x04
     - SCRATCH
     - RW
     - no function
     - as the base revision
     - as the base revision
     - as the base revision
   * - 0x10
     - CORRECTED_BITS
     - RO
     - reads 0
     - decisions that differ from the hard decision of the channel LLR,
       over every frame, mod 65536
     - as the final revision, mod 65536
     - bits 15:0 of a 32-bit count held at 0xFFFFFFFF until a CLEAR or a
       core reset, and a read or write here latches bits 31:16
   * - 0x11
     - FAILED_FRAMES
     - RO
     - reads 0
     - uncorrected frames, mod 65536
     - uncorrected frames, held at 0xFFFF until a CLEAR or a core reset
     - as the metal revision
   * - 0x12
     - CORRECTED_BITS_HI
     - RO
     - reads 0
     - reads 0
     - reads 0
     - bits 31:16 of the count as the last request to 0x10 latched them, 0
       after a ring reset (specification section 14)

The counters count in the core domain, and a read returns a copy. While the
core is out of reset, a copy includes every counted event more than 1 us
before the ``ring_clk`` edge that answers. The event is the ``clk`` edge that
launches the counted output beat, or the edge that accepts the marked beat.
After a core reset the copies read 0 from the first refresh. A ring reset
alone returns the copies to 0 until the next refresh and leaves the counts
unchanged.

3.3 FAILED_FRAMES in the metal revision
---------------------------------------

In the metal revision FAILED_FRAMES stops at 0xFFFF, and that value must be
read as 65,535 or more uncorrected frames. The core count after one ``clk``
cycle is given in the table below. At most one frame fails in a cycle.

=================================  =============  ===================
Event in the cycle                 Count before   Count after
=================================  =============  ===================
A frame fails                      n < 0xFFFF     n + 1
A frame fails                      0xFFFF         0xFFFF
No frame fails                     n              n
CLEAR, no frame fails              any            0x0000
CLEAR and a failing frame          any, 0xFFFF    0x0001
                                   included
Core reset                         any            0x0000
=================================  =============  ===================

The final revision differs only in the second row, where its count wraps to
0x0000. A frame that fails in the cycle of a CLEAR is therefore never lost,
also when the count was held.

3.4 Reading CORRECTED_BITS
--------------------------

CORRECTED_BITS wraps mod 65536 in the final and metal revisions, and a rate
can only be taken from the differences of reads that are close enough
together. A pair can add up to 8,192 corrections, and at the line rate of one
pair per 6,400 cycles at 118 MHz (18,437 pairs a second) the counter can wrap
after 65,536 / 8,192 = 8 pairs, or 8 x 6,400 / 118 MHz = 0.43 ms. Software
that takes a rate from CORRECTED_BITS must therefore read it at least every
0.43 ms. A difference over one second is not usable, and at a raw error rate
of 1e-3 it under-reports by about 7.6 times.

The interval is 51,200 ``clk`` cycles on every part. On the 125 MHz part
(release 1.2) it is 51,200 / 125 MHz = 0.41 ms. IDENT reads 0x7D03 there as
on release 1.1, so software cannot take the interval from IDENT.

4. Ordering rules
=================

Where two requests can meet on one address or resource, the outcome is given
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Bank port A read and port B write, same bank and word
     - Never happens. A pass starts its reads after the previous pass's last
       write, and pass 1's port A writes follow pass 12's last read. An
       assertion in the cube store checks every cycle.
   * - Input beat for word b and pass 1's read of word b
     - The beat is accepted only after the read, in a later cycle. An
       assertion in the input buffer checks every write.
   * - Last beat of a pair and a pair still being decoded
     - The beat waits (ready low) until the decoder can start the new pair
       exactly three edges later. Ready does not depend on the beat offered,
       so a marked beat offered in place of the waiting last beat also waits.
   * - Marked beat in the middle of a pair
     - The partial pair is dropped and counted, and the beat starts a new
       pair.
   * - Request for this node and a packet for another node
     - They cannot meet: one packet occupies each ``ring_clk`` slot. A
       request for this node is answered in its slot, and every other packet
       is forwarded unchanged.
   * - Ring request during a core reset
     - Answered. The counters return the last copy taken before the reset.
   * - Ring request during a ring reset
     - Forwarded unchanged and not answered.
   * - CLEAR and a counted event in the same ``clk`` cycle
     - The counters are cleared and the event is counted after the clear.
       In the metal revision this holds also for a FAILED_FRAMES held at
       0xFFFF, which then reads 1.
   * - CLEAR written while a CLEAR is in progress
     - The second CLEAR is held and runs once the first is complete. A CLEAR
       written while another is already held is merged with it.
   * - Core reset during a core-to-ring refresh
     - The held data is not reset, so the ring side loads either the old or
       the new copy in full, never a mix of bits.
   * - Ring reset during a CLEAR
     - The CLEAR either completes or is lost as a whole. The counters are
       either cleared or keep counting.
