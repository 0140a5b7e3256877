.. ============================================================================
.. trial_lanes.rst : trial synthesis and the choice of LANES
.. ============================================================================

=====================================
Run record: trial synthesis and LANES
=====================================

The full design was synthesized at the slow corner with LVT and RVT cells
and carried through detailed placement at 888.889 ps for LANES = 4, 5 and 6
(``make place LANES=N BUILD_DIR=build/trial_lN``). The specification plans
about 50,000 placed cells and accepts 2 to 6 lanes.

The counts below are from the synthesis report (synth_results.rpt) and the
placement's Vt report (6_dpl_vt.rpt, every placed cell but the macros).

=====  ======  ==================  ============  ==========  =============  ==============
LANES  P       synthesized cells   registers     placed      setup WNS      die (um)
=====  ======  ==================  ============  ==========  =============  ==============
4      2       43,951              7,875         45,659      -12.3 ps       163.35 x 102.06
5      2       48,988              8,437         50,677      +3.6 ps        see 2_floorplan.rpt
6      2       53,591              8,999         55,632      -2.6 ps        170.26 x 106.38
=====  ======  ==================  ============  ==========  =============  ==============

One lane is about 5,000 placed cells. LANES = 5 comes nearest 50,000 placed
cells (50,677), so it is the design's value. It keeps two passes, so the
loop latency is that of four lanes. In the second pass three of the five
lanes are live (hypotheses 5 to 7) and the other two are clock-gated.

The setup figures are at detailed placement with ideal clocks and no timing
repair. At LANES = 4 the worst paths ran through the rotation table of the
polarization loop.
