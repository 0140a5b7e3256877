.. ============================================================================
.. signoff_clean_checkout.rst : make signoff from a clean checkout
.. ============================================================================

=================================================
Run record: make signoff from a clean checkout
=================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a fresh clone of
commit f0a9d63, with an empty HOME. It rebuilt the level from synthesis to
GDS in about 4 minutes, ran the whole sign-off in 23 minutes and then the own
checks. The RTL is the frozen one (de5ea5e), with LANES = 5.

1 Sign-off command
------------------

The sign-off command passed every applicable check in both modes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS capers_cdr: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

The main figures follow.

============================  =============================
figure                        value
============================  =============================
setup slack, func, SS         +30.0 ps
hold slack, func, FF          +8.7 ps
setup slack, shift, SS        +7.72 ns
clock skew                    53.7 ps
port registers from the mean  9.1 ps
clock-pin slew, TT            40.7 ps
IR drop                       1.16% (8.1 mV)
power, workload               77.1 mW, of which 63.2 mW in
                              the macros' views
cells, synthesized / placed   48,940 / 54,176
loop latency                  155 cycles (64 P + 27)
============================  =============================

2 Own checks
------------

Four of the five own checks passed. The scan shift simulation moved data
through all 16 chains (458 to 533 flops) in exactly their lengths. The
four-state simulation found no control output unknown after reset, with
ahb_hready from an interconnect and tied to ahb_hreadyout. The clock-slew
check read at most 74.2 ps at SS, 54.3 ps at TT and 45.1 ps at FF over 9,628
clock-tree pins in each mode, all under 80 ps. The Vt mix was 5.9% SLVT,
25.5% LVT and 68.6% RVT.

The layout check failed one item of 27.

.. code-block:: text

   utilization of free area     pass   57.14 % (8090.4 of 14159.0 um2, 54176 cells)
   density lanes                pass   63.1 % of 4930.4 um2
   density control              FAIL   68.2 % of 946.1 um2

At placement the control region stood at 56.0%. It grew by the port
buffers on the AHB pins of the south edge and by hold buffers on the
crossings. The item is open in signoff/pending. A fix would move the region's
bound or spread the slave's port buffers, and was not tried in this run.
