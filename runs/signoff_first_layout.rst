.. ============================================================================
.. signoff_first_layout.rst : first routed layout through the sign-off command
.. ============================================================================

=============================================================
Run record: the first routed layout through the sign-off run
=============================================================

The first layout taken to GDS (clock tree with the macros on the register
tree, repair at both corners, global routing with the vertical layers cut by
0.20, detailed routing, fill) went through the whole sign-off run. Timing
closed at both corners. The failures below were found.

1. Failing items
----------------

The sign-off report gave these lines.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
     fail slew/func/SS: 9 pins over; worst u_search.u_lane_1.u_lane.imag_s3[0]$_DFF_P_/SE
          0.3218 ns (at most 0.32)
     fail slew/shift/SS: 9 pins over (the same pins)
     fail port_buffers: 62 ports meet logic with no buffer or pad between: ahb_haddr[0],
          ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[2] and 57 more
   FAIL  drc          rule/M6.W.2: 151 of 'Max. vertical width of M6 : 640nm' at
          (124.69, 58.60), (124.50, 66.80), (113.70, 34.40) and 148 more
   FAIL  ir           drop/VDD: 7.3203 % (at most 3), 51.2 mV at u_accum_c.u_bank1.u_macro
                      drop/VSS: 8.1349 % (at most 3), 56.9 mV at u_accum_y.u_bank0.u_macro
   FAIL  coverage     branches: 75.339 % (at least 90)
   FAIL  mutants      all: 63.333 % (at least 85), 19 of 30 caught
   ERROR record       runs/signoff.csv has no row for capers_cdr

2. Diagnosis
------------

The slow edges were all on the scan_en tree. Timing repair runs with scan_en
held at 0 by case analysis, takes the tree's nets for constants and removed
buffers from it (454 buffers went in the first setup repair), so one net of
the tree grew to 65 loads. With the case analysis lifted, the flow's own
timing of the extracted layout read 330.8 ps at the slowest SE pin, against
157 ps on the tree as placement had built it.

No port had a buffer of its own. The AHB inputs run straight into the
address decode and the write data muxes.

The M6 markers are 0.054 um wide and 1.574 um tall, at the crossings of the
M5 straps (5.4 um pitch) with the M8 straps. They are the M6 landing pads of
the stacked vias that join M5 to M8, as tall as an M8 strap is wide, which
breaks the 0.64 um width limit of M6. They come from the power grid.

The drop peaks at the macros of the band along the north edge. The power run
counted 63.1 mW in the macros, from their Liberty views, against the 23 mW
(3 mW a register file, 5 mW the phasor memory) that the specification gives
for the drop analysis.

The bench's coverage and mutants and the missing record row are not matters
of the layout.

3. Fix
------

Each port that switches now gets a buffer at its pin (buffer_ports) at the
start of repair after the tree. After setup repair, in both repair stages,
the scan_en tree is repaired against the slew and load limits with its case
analysis lifted, and the constraints are then read again.

The table compares the layout before and after the fix, from the sign-off
run's electrical and slack checks.

===================================  ======================  ======================
Item                                 before                  after
===================================  ======================  ======================
slew at SE pins, slow corner         321.8 ps (9 over 320)   249.5 ps
ports without a buffer               62                      0
electrical                           10 of 13                13 of 13
setup slack, func, SS                +72.9 ps                +28.9 ps
hold slack, func, FF                 +8.0 ps                 +10.0 ps
===================================  ======================  ======================

The grid's M6 pads, the drop and the bench's figures are left to the power
grid and the testbench and are still open.

4. Whole run after the fix
--------------------------

The flow was then run again from synthesis on the RTL as it stood, and the
whole sign-off run was repeated with its figures recorded. Electrical, slack,
clocks, routing, placement, grid, equivalence and LVS passed.

=====================================  ==================
Figure                                 value
=====================================  ==================
setup slack, func, SS                  +24.0 ps
hold slack, func and shift, FF         +7.0 ps
clock skew                             28.5 ps
port register skew from the mean       5.8 ps
clock pin slew, TT                     33.4 ps
placed cells                           54,305
utilization (cells, taps, macros)      61.7%
router violations                      0
=====================================  ==================

Still failing, none of them in the layout flow's stages:

.. code-block:: text

   FAIL  drc     rule/M6.W.2: 143 of 'Max. vertical width of M6 : 640nm' at
                 (113.70, 34.40), (119.10, 34.40), (113.89, 37.00) and 140 more
   ERROR bench, coverage, gatesim, power, ir, mutants: the testbench no longer
                 compiled in Verilator ('__Vfork_15__sync' was not declared)
   ERROR goals   no bench figures, for the same reason

The drop was therefore not measured in this run. The recorded row in the
sign-off figures has no bench figures and must be written again once the
bench runs.
