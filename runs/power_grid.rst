.. ============================================================================
.. power_grid.rst : power grid redesign for M6 width and IR drop
.. ============================================================================

=============================
Run record: power grid layers
=============================

The first layout to reach sign-off failed two checks because of its power
grid. The grid had M1 and M2 rails, M5 and M6 straps at 5.4 um, and M8 and
M9 straps of 1.6 um at 10.8 um. M7 had no straps, so every M5 strap was
joined to the M8 straps above it by a stacked via from M5 to M8. The macros
had M5 straps of their own across their M4 supply pins, joined only to the
core M6 straps.

1. Failing items
----------------

The sign-off report gave these lines.

.. code-block:: text

   FAIL  drc   rule/M6.W.2: 151 of 'Max. vertical width of M6 : 640nm' at
               (124.69, 58.60), (124.50, 66.80), (113.70, 34.40) and 148 more
   FAIL  ir    drop/VDD: 7.3203 % (at most 3), 51.2 mV at u_accum_c.u_bank1.u_macro
               drop/VSS: 8.1349 % (at most 3), 56.9 mV at u_accum_y.u_bank0.u_macro

2. Diagnosis
------------

Each marker was the M6 landing pad of an M5 to M8 stacked via, 0.054 um wide
and as tall as the M8 strap (1.574 um). M6 runs across and may be at most
0.64 um wide, so every such pad breaks the rule wherever it is drawn.

The drop peaked at the register files. The macros draw 63.1 mW of the
71.6 mW that the sign-off workload counted, and their current had no short
way up. It left the macro on narrow M5 straps (0.12 um, 2.7 um pitch), went
up to the core M6 straps, and then ran sideways along M6 to the first core M5
strap outside the macro's halo before it could climb the via stack to M8.
The drop map put every register file between 26 and 57 mV, and no standard
cell below the band over 10 mV.

3. Fix
------

M7 now carries straps, so each layer joins only its neighbour (M5 to M6, M6
to M7, M7 to M8, M8 to M9) and no via lands a pad on M6 that is taller than
its own strap. Every macro has its own mesh on M5, M6 and M7, which takes
its current straight up to the M8 straps above it. M8 and M9 are twice as
dense as before, so no macro is more than 2.7 um from a strap pair on either
layer and each net has twice as many M9 pin shapes.

The grid is given in the table below. Widths, spacings between the VDD and
VSS straps of a pair, and pitches are in um.

=============  ===========  =======  =======  =======  ==================================
Layer          Grid         width    spacing  pitch    joined to
=============  ===========  =======  =======  =======  ==================================
M1, M2         core         0.018    rails    rows     each other, M5
M5             core         0.120    0.072    5.4      M2, M6
M6             core         0.288    0.096    5.4      M5, M7
M7             core         0.544    0.128    10.8     M6, M8
M8             core         1.600    1.000    5.4      M7, M9 (supply pin)
M9             core         1.600    1.000    5.4      M8 (supply pin)
M5             macros       0.120    0.072    1.62     M4 supply pins, M6
M6             macros       0.288    0.096    2.7      M5, M7
M7             macros       0.544    0.128    2.7      M6, M8
=============  ===========  =======  =======  =======  ==================================

The via arrays from V6 up use a cut pitch of 0.080 um (V6 and V7) and
0.114 um (V8), because the kit's generated arrays break the cut spacing
there. The core M7 straps take about 11% of the M7 tracks in the core, and
the macro meshes take M6 and M7 tracks only over the macros. Nothing of the
grid enters the northeast keep-out. The supply pins are the M8 and M9
straps, 31 shapes on M9 for each net.

4. Results
----------

The flow was run again from the floorplan (3.5 minutes to GDS, 3 seconds of
it for the grid) and the layout was judged by the sign-off checks of the
grid, drop, DRC, routing, electrical limits and slack (13 minutes). The
table compares the earlier sign-off runs with this one. The drop before is
that of the first run, the slack and wire length those of the last layout
before the change.

===================================  =========================  =========================
Item                                 before                     after
===================================  =========================  =========================
drop, VDD                            7.32% (51.2 mV)            0.85% (5.95 mV)
drop, VSS                            8.13% (56.9 mV)            1.16% (8.09 mV)
worst register file, VDD / VSS       51.2 / 56.9 mV             4.4 / 3.7 mV
phasor memory, VDD / VSS             32.5 / 23.7 mV             1.3 / 1.3 mV
M9 pin shapes per net                16                         31
M6.W.2 markers                       143 to 151                 0
judged DRC markers                   143 to 151                 0
global route overflow                0                          0
tightest gcell                       104%                       110%
detailed route violations            0                          0
setup slack, func, SS                +24.0 ps                   +30.0 ps
hold slack, FF                       +7.0 ps                    +8.7 ps
signal wire length                   273,228 um                 278,836 um
===================================  =========================  =========================

The worst points are now a clock buffer in the west of the macro band
(VDD) and the clock buffer of u_accum_y.u_bank0 (VSS). The tightest gcell
of global routing lies over u_accum_y.u_bank0, where the macro mesh takes
M6 tracks, and detailed routing closed there with no violation.

The flow's own analyze_power_grid was run on the routed database before the
sign-off run, fed over all M8 and M9 pin shapes, with an activity of 0.2 on
every input, which counts 116 mW. The register files dropped 4.6 mV (VDD)
and 3.3 mV (VSS), against 41.1 and 49.6 mV on the old layout. Under that
workload two clusters of the front end, near (41, 62) and (37, 37), dropped
45 mV, 8 mV more than before, most likely because core current now reaches
M8 through M6 and M7 rather than a stack at every M5 strap. Under the sign-off
workload the same cells drop less than 1 mV.

The DRC deck ran on 38 of the die's 187 windows, and a second draw of 38
other windows was clean too. Markers of the unjudged V7.M8.AUX.2 rule rose
from 2,439 to 17,913 with the new M7 to M8 arrays.
