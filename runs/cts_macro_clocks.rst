.. ============================================================================
.. cts_macro_clocks.rst : macro clock pins on the register tree
.. ============================================================================

=====================================================
Run record: the macro clock pins on the register tree
=====================================================

The 13 macro clock pins (rclk and wclk of the six register files, clk of the
phasor memory) are taken off core_clk before the tree is built and hung on
the register tree after it, so that each macro is clocked with the registers
around it. Each macro gets one buffer beside its pins. The runs below differ
in where that buffer is driven from and how it is sized. The arrivals are
late rising arrivals at the slow corner on placement estimates, against the
mean over the register clock pins of core_clk (about 280 ps).

1. First try
------------

The buffer copied the nearest leaf buffer (BUFx4) and took that leaf's input
net. Every macro was clocked late, from +44.6 ps (phasor memory) to +76.5 ps
(u_accum_c.u_bank1), and one buffer's output edge was 152 ps:

.. code-block:: text

   clkbuf_u_accum_c_u_bank0_u_macro/A arr 145.7 slew 15.4
   clkbuf_u_accum_c_u_bank0_u_macro/Y arr 242.4 slew 152.3
   clknet_leaf_49_core_clk driver clkbuf_leaf_49_core_clk/Y 178.4 BUFx4_ASAP7_75t_L

The nearest leaf fed a small group of early registers (178 ps), its input
net lay high in the tree, and a BUFx4 driving two 25 fF pins over the macro
edge took 97 ps.

2. Leaf chosen by arrival
-------------------------

Among the eight leaves nearest the pins, the one whose registers lay closest
to the mean was taken, and the buffer was sized from the tree's own list.
The macros then lay from +6.5 to +54.3 ps. The input net of a leaf comes
one buffer stage before its registers, so the macro buffer still lags them
wherever its wire from that net is long.

3. Taps and sizes timed
-----------------------

The buffer is now tried on the input nets of the eight nearest leaves and
on the two nets above each, in each size of the list, and the choice that
brings the pins nearest the mean is kept. At the tree the macros lay from
-6.4 to +7.4 ps. After routing and extraction three of the buffers had
output edges of 87.2 to 87.9 ps, over the 80 ps clock-path limit, because the
choice had been held to the limit itself on estimated wires. The buffers now
aim at 64 ps, four fifths of the limit, as the tree's own leaves do.

4. Result
---------

The table compares the last two runs, as extracted after routing.

======================================  ===================  ===================
Figure                                  limit at 80 ps       aim at 64 ps
======================================  ===================  ===================
macro offsets from the mean             -11.6 to +7.0 ps     -4.9 to +6.9 ps
slowest clock-network edge, core_clk    87.9 ps (3 over)     64.9 ps
slowest clock-network edge, hclk        66.1 ps              66.6 ps
port registers, largest offset          +10.8 ps             -9.4 ps
======================================  ===================  ===================

The macro offsets and the port registers stay well inside the specification's
30 ps of the mean. What remains unchecked here is the typical corner, at
which the sign-off command judges the clock pins' slew.
