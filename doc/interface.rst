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
in the order of the specification (section 4.4). ``hd_out_data`` holds the
last beat while ``hd_out_valid`` is low.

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

The ring port passes one packet per ``ring_clk`` cycle with a one-cycle
delay. The packet format, the node identity and the registers are given in
the specification (section 5).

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
       exactly three edges later.
   * - Marked beat in the middle of a pair
     - The partial pair is dropped and counted, and the beat starts a new
       pair.
   * - Request for this node and a packet for another node
     - They cannot meet: one packet occupies each ``ring_clk`` slot. A
       request for this node is answered in its slot, and every other packet
       is forwarded unchanged.
   * - Ring request during a core reset
     - Answered. PAIR_COUNT and DROP_COUNT return the last copy taken before
       the reset.
   * - Ring request during a ring reset
     - Forwarded unchanged and not answered.
   * - CLEAR and a counted event in the same ``clk`` cycle
     - The counters are cleared and the event is counted after the clear.
   * - CLEAR written while a CLEAR is in progress
     - The second CLEAR is held and runs once the first is complete.
   * - Core reset during a core-to-ring refresh
     - The held data is not reset, so the ring side loads either the old or
       the new copy in full, never a mix of bits.
   * - Ring reset during a CLEAR
     - The CLEAR either completes or is lost as a whole. The counters are
       either cleared or keep counting.
