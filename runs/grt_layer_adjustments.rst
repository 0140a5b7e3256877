.. ============================================================================
.. grt_layer_adjustments.rst : global routing capacity by layer
.. ============================================================================

==========================================
Run record: global routing layer capacity
==========================================

Global routing runs on M2 to M7 after timing repair (8_repair.odb, about
54,000 cells at 61% of the core). A layer adjustment takes a share of each
layer's tracks away from the global router, to leave them to the detailed
router for pin access. Each setting below was judged by the overflow left at
the end of global routing and by the router's congestion markers.

1. No adjustment
----------------

With every track given to the global router, the route ended with no
overflow. The busiest layer was M4 at 27%, and the tightest gcell was at
(98.0, 19.4) um in the lanes region, at 89% of what detailed routing can
fill.

2. Uniform cuts
---------------

A cut of 0.50 on M2, 0.30 on M3 and 0.15 above, and a lighter one of 0.30,
0.20 and 0.10, both left overflow that the extra iterations did not clear
(five edges and one edge). The congestion marker put it at the mouth of the
channel between the two banks of the X product:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:18 usage:19 congestion:1
       bbox = (37.6200, 89.4900) - (38.1900, 90.0600) on Layer -

The banks' pins all lie on M4 along the channel edges, so every read and
write bit leaves the macro horizontally, and the channel's horizontal
capacity binds there. Any cut on M2, M4 or M6 took it below the demand.

3. Vertical layers only
-----------------------

The horizontal layers keep all their tracks and the vertical layers M3, M5
and M7 give up 0.20, which holds back room on M3 for the vias from the M2
pin access and on the upper layers for the via stacks to the straps. The
route ended with no overflow, and detailed routing then closed with no
violation after five iterations.

The table gives the overflow at the end of global routing and the usage of
the two busiest layers.

==============================  ===========  ========  ========  ================
Adjustment                      overflow     M3 use    M4 use    setup WNS (SS)
==============================  ===========  ========  ========  ================
none                            0            18.7%     27.2%     +25.0 ps
M2 0.50, M3 0.30, above 0.15    5 edges      27.4%     33.4%     +39.9 ps
M2 0.30, M3 0.20, above 0.10    1 edge       24.7%     32.6%     +14.5 ps
M3, M5, M7 0.20                 0            24.6%     27.2%     +12.7 ps
==============================  ===========  ========  ========  ================

The setup figures are after repair on the global routes and move by some
tens of ps from run to run of the repair, so they did not decide the
choice.
