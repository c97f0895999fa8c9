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
