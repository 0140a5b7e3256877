.. ============================================================================
.. vss_drop.rst : VSS drop at the register files' short rows
.. ============================================================================

======================================================
Run record: VSS drop at the register files' short rows
======================================================

The sign-off of release 1.2 put the worst VSS point of both grades in the
short rows between u_accum_y.u_bank0 and u_accum_y.u_bank1, near the top
edge of the die. The fast grade dropped 12.56 mV there (1.79%), about twice
the released grade's 6.62 mV (0.95%), while its VDD drop was 6.53 mV (0.93%).
The fast grade draws 12% more power in total, so the doubling had a local
cause. The limit is the specification's 3%.

.. code-block:: text

   capers_cdr_fast  VSS  Worstcase IR drop: 1.26e-02 V   Percentage drop : 1.79 %
                    clkbuf_u_accum_y_u_bank0_u_macro,VSS,M1,71.1180,103.6800,0.012564
   capers_cdr       VSS  Worstcase IR drop: 6.62e-03 V   Percentage drop : 0.95 %
                    clkbuf_leaf_15_core_clk,VSS,M1,70.9560,89.1000,0.006621

1 Cause
-------

The core grid has its M5 straps in pairs, VSS centred at 0.3 + k x 5.4 um
and VDD 0.192 um east of it. pdngen leaves out every core strap that touches
a macro's halo of 1.0 um. u_accum_y.u_bank0 ends at x 69.488, and its halo
at 70.488. The VSS strap at 70.5 spans 70.44 to 70.56, so it was stopped at
y 76.70 below the macro band, while its VDD partner (70.632 to 70.752)
clears the halo and runs to the top. The 108 rows between the two banks
start at x 70.524. Their VDD rails meet a strap 0.17 um from the west end,
and their VSS rails meet none before x 75.9, so each VSS rail hangs 5.38 um
from its east end. At every other end of the short rows the halo edge does
not split a pair, and both nets have a strap 2.1 to 3.2 um from the end.

The same split, with the nets swapped, lies at the west halo of the phasor
memory. The VDD strap at 135.492 was dropped there, and the VDD rails of the
rows that end at x 135.54 hang 5.4 um from the strap at 130.092. Those rows
hold no heavy load, and their worst VDD drop was 1.05 mV (released) and
1.56 mV (fast).

The clock tree sets the load on the hanging rails. The macro clock buffer
of u_accum_y.u_bank0 sits at the west end of rows 383 and 384, next to the
macro's clock pin, in both grades. In the fast grade two leaf clock buffers
were placed on the same rail as well, so the
rail at y 103.68 carried 87.5 uA west of x 75.9, against 48.8 uA in the
released grade. The released grade's worst point was on the rail at y 89.1,
which carried 43.9 uA, 24.6 uA of it in a BUFx16f clock buffer at the row
end.

The table below gives the load on the VSS rail at y 103.68 between the row
end (x 70.524) and the first VSS strap (x 75.9). The currents are the
instance powers that the sign-off's IR analysis used (its ir/VSS.tcl, the
same as power/instances.tsv for cells), divided by 0.7 V.

==================================  ================  ============  ============
instance                            cell              released, uA  fast, uA
==================================  ================  ============  ============
clkbuf_u_accum_y_u_bank0_u_macro    BUFx12f_ASAP7_L   48.8          54.4
clkbuf_leaf_2__009117_ (x 74.47)    BUFx6f_ASAP7_L    not there     12.0
clkbuf_leaf_3__009101_ (x 71.60)    BUFx6f_ASAP7_L    not there     11.0
7 other cells (fast), 1 (released)                    0.0           10.1
total on the hanging rail                             48.8          87.5
==================================  ================  ============  ============

Within 10 um of the worst node the released grade has 250 cells that draw
238 uA in all, 80 uA of it in 4 clock buffers, and the fast grade 426 cells
with 700 uA, 206 uA of it in 12 clock buffers. The largest loads are listed
below, from the same power figures. The distance is from the cell's
outline to the node at x 71.118, y 103.68, in the fast grade unless only
the released grade has the cell.

=================================  ================  ========  ============  ============
instance                           cell              distance  released, uA  fast, uA
=================================  ================  ========  ============  ============
u_accum_y.u_bank0.u_macro, VSS     fakeregfile       1.6 um    13,091        14,521
u_accum_x.u_bank1.u_macro, VSS     fakeregfile       10.0 um   13,091        14,522
clkbuf_u_accum_y_u_bank0_u_macro   BUFx12f_ASAP7_L   0.0 um    48.8          54.4
clkbuf_0__009109_                  BUFx16f_ASAP7_L   6.9 um    not there     23.8
clkbuf_0__009117_                  BUFx16f_ASAP7_L   8.9 um    not there     20.2
clkbuf_leaf_3__009109_             BUFx6f_ASAP7_L    6.8 um    10.4          13.6
clkbuf_leaf_2__009109_             BUFx6f_ASAP7_L    9.4 um    not there     13.3
clkbuf_leaf_4__009109_             BUFx6f_ASAP7_L    4.8 um    not there     13.0
clkbuf_leaf_5__009109_             BUFx6f_ASAP7_L    6.0 um    not there     13.0
clkbuf_leaf_1__009100_             BUFx6f_ASAP7_L    7.5 um    12.5          not there
clkbuf_leaf_2__009117_             BUFx6f_ASAP7_L    3.4 um    not there     12.0
clkbuf_leaf_3__009101_             BUFx6f_ASAP7_L    0.5 um    not there     11.0
=================================  ================  ========  ============  ============

The register files' VSS current never reaches the rails. It leaves each
macro on its M4 pins into the macro's own M5 to M7 mesh, which joins the
core grid only at M8, and the drop at the macro's node was 3.6 mV
(released) and 4.0 mV (fast). The fast grade's clock tree was built for
800 ps from its own placement, so its buffers land elsewhere. It is a load
that the design needs, but it only shows because the grid leaves the rail
end hanging.

2 Path to the strap
-------------------

The path of the worst node's VSS current in release 1.2 is given below,
with the currents of the sign-off's ir/VSS.current.csv.

=====================================  ============================  ============  ============
step                                   place                         released, A   fast, A
=====================================  ============================  ============  ============
M1 and M2 rails, joined by the V1      y 103.68, from x 71.12, at    3.78e-05      8.75e-05
array along the row                    x 74.9 (M1 and M2 added)
V2, V3 and V4 stack, M2 to M5          x 75.9, y 103.68              4.37e-05      8.30e-05
M5 strap, VSS                          x 75.9, y 103.68 to 103.113   4.52e-05      1.07e-04
V5 and the M6 strap, VSS               y 103.113, x 75.9 to 78.3     7.55e-05      2.29e-04
V6 to the M7 strap, then V7 to M8      x 78.3, M8 at y 104.6, 99.2   1.63e-04      4.25e-04
=====================================  ============================  ============  ============

The drop is set by the rails. A 0.018 um rail 5.38 um long is 299 squares,
379 ohm on M1 (1.268 ohm a square in the analysis) and 249 ohm on M2
(0.832), 150 ohm together. The 54.4 uA of the clock buffer, 4.8 um from
the stack, alone gives about 7 mV of the fast grade's 12.56 mV.

The VDD current of the same buffer (54.4 uA in the fast grade) enters the
stack at x 70.692, y 103.95, 0.43 um from its pin, and that node's VDD drop
was 4.1 mV. The fast grade's worst VDD points are at the macro clock buffers
of u_accum_x.u_bank0 and u_accum_c.u_bank1, at the ends of short rows where
both nets' straps are 2.1 to 3.2 um in.

3 Fix
-----

flow/pdn.tcl builds the grid, then reads back the M5 straps that pdngen
drew. For each end of each row it finds the nearest VDD and VSS strap that
crosses the row. Where one net's strap is more than half a pitch (2.7 um)
farther from the end than the other's, or the row has none of that net, a
strap of that net is added two pair steps (0.384 um) inward from the kept
one, and the grid is built again with it. pdngen drops an added strap that
stands at the plain pair spacing from the other net's strap, which is why
it goes two steps in. The stage fails if pdngen leaves out an added strap.
No coordinate is written in the script.

On this floorplan the query adds two straps, the same in both grades.

.. code-block:: text

   pdn: VDD strap at x 134.916 for the end of ROW_117_1 at 135.54
   pdn: VSS strap at x 71.076 for the end of ROW_285_4 at 70.524

Each runs the height of the core, with a V2 to V4 stack on every rail of
its net (196 for VSS, 145 for VDD) and a V5 on every M6 strap it crosses.
The M6 VSS straps between the y banks now reach x 71.016. The short VDD
strap that pdngen had added at x 134.508 over the three short rows at x
133.5 to 135.5, y 76.95 to 77.76, is covered by the new VDD strap.

A first check kept the placement and routing of release 1.2 and only
rebuilt the grid (ripped up, then rebuilt by the new flow/pdn.tcl in a copy
of each grade's final database). The sign-off's own ir/VSS.tcl and
ir/VDD.tcl, pointed at that DEF, gave the following.

=================  =====================  =====================
net, grade         release 1.2            grid only
=================  =====================  =====================
VSS, capers_cdr    6.62 mV (0.95%)        6.21 mV (0.89%)
VSS, fast          12.56 mV (1.79%)       6.73 mV (0.96%)
VDD, capers_cdr    5.71 mV (0.82%)        5.71 mV (0.82%)
VDD, fast          6.53 mV (0.93%)        6.53 mV (0.93%)
=================  =====================  =====================

4 Results
---------

Both grades were then built from the floorplan with the new grid (``make
GRADE=capers_cdr THREADS=4 final gds`` and the same for capers_cdr_fast,
side by side, from the flow of commit d425af9), and judged by the
sign-off command:

.. code-block:: text

   signoff run signoff/GRADE.toml --only power,ir -j 2 --out build/so_vss_GRADE
   signoff run signoff/GRADE.toml --only slack,electrical,routing,grid,drc,placement,
               macros,clocks,parasitics,corners -j 2 --out build/so_vss_chk_GRADE

The table compares the sign-off of release 1.2 (make signoff on a clean
clone of 5cec19b) with these runs. Slack is the worst of both modes. The
overflow is that of the flow's global route.

=================================  ==================  ==================  ==================  ==================
figure                             capers_cdr, 1.2     capers_cdr, fix     fast, 1.2           fast, fix
=================================  ==================  ==================  ==================  ==================
VSS drop                           6.62 mV (0.95%)     6.24 mV (0.89%)     12.56 mV (1.79%)    6.77 mV (0.97%)
VSS worst point                    (70.96, 89.10)      (35.48, 103.68)     (71.12, 103.68)     (122.47, 103.68)
VSS at the y bank clock buffer     6.54 mV             1.80 mV             12.56 mV            3.49 mV
VSS average                        0.49 mV             0.49 mV             0.57 mV             0.56 mV
VDD drop                           5.71 mV (0.82%)     5.73 mV (0.82%)     6.53 mV (0.93%)     6.56 mV (0.94%)
power, workload                    77.38 mW            77.61 mW            86.40 mW            86.69 mW
setup slack, SS                    +48.5 ps            +36.4 ps            +36.3 ps            +36.9 ps
hold slack, FF                     +9.4 ps             +9.6 ps             +9.3 ps             +8.8 ps
global route overflow              0                   0                   0                   0
router violations                  0                   0                   0                   0
DRC, judged markers                0                   0                   0                   0
cell and macro area                11,064 um2          11,059 um2          11,372 um2          11,370 um2
=================================  ==================  ==================  ==================  ==================

Every check of both runs passed on both grades: power and ir, then
placement, grid, routing, macros, parasitics, electrical, slack, corners,
clocks and drc. The floorplan and scan check of the placed design (``make
GRADE=... check``) passed its 27 items on both grades. The new worst VSS
points are the macro clock buffers of u_accum_x.u_bank0 and
u_accum_c.u_bank1, at row ends where both nets have their straps 2.1 to
3.2 um in. VSS and VDD now drop alike there (6.77 and
6.56 mV in the fast grade).

The placement and the clock tree of both grades are those of release 1.2
instance for instance, and so is the repair of the released grade (the
fast grade's differs in 145 instances). Global routing sees the new straps
(its resource fell from 2,501,666 to 2,498,297 in the released grade), and
the repair after it came out different: 5,343 (released) and 4,563
(fast) component lines of the final DEF differ. The released grade's setup slack fell by 12.1 ps, on a lane path
(u_search.u_lane_0.u_lane.re_im_low_s2[19]) at x 109 to 118 um, far from
both new straps. The fast grade's slack rose by 0.6 ps. The DRC deck ran on
the same 38 of 187 windows, and the unjudged markers of stock rules went
from 38,493 to 38,705 (released) and from 38,676 to 39,458 (fast).

The leakage ECO was run on both new base layouts with ``make GRADE=...
leak`` (flow figures only, no sign-off). On the released grade it ended at
+9.5 ps setup slack at SS with 78.0% RVT and 4.0% SLVT, against 79.1% and
3.9% in release 1.2. On the fast grade it stopped in its fifth round:

.. code-block:: text

   leak: round 5, 1131 cells with 35 ps or more swapped one Vt step up
   invalid command name "NULL"
       while executing "$inst getITerms"
       (procedure "repair_setup" line 11)

path_insts in eco/leak.tcl passes on an instance that the timer finds on a
failing path but the database does not hold. With that instance skipped
(a trial copy of the script, not committed), the fast grade's ECO finished
at +9.5 ps setup slack, +8.9 ps hold slack, 72.9% RVT and 5.7% SLVT,
against 72.5% and 5.7% in release 1.2.

Figure doc/img/capers_cdr_vss_drop.png shows the VSS drop in a 30 um
window at the west end of the short rows, on one colour scale, for release
1.2 and for the fix in both grades. It was made by

.. code-block:: text

   python3 scripts/vss_drop.py --lefs "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef
       $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef" --centre 71.1 103.7
       --out doc/img/capers_cdr_vss_drop.png
       --panel "capers_cdr, release 1.2" REL12/signoff/capers_cdr/ir/VSS.voltage.csv
               REL12/capers_cdr/final.def
       --panel "capers_cdr_fast, release 1.2" REL12/signoff/capers_cdr_fast/ir/VSS.voltage.csv
               REL12/capers_cdr_fast/final.def
       --panel "capers_cdr, added VSS strap" build/so_vss_capers_cdr/ir/VSS.voltage.csv
               build/capers_cdr/final.def
       --panel "capers_cdr_fast, added VSS strap" build/so_vss_capers_cdr_fast/ir/VSS.voltage.csv
               build/capers_cdr_fast/final.def

where REL12 is the folder of the release 1.2 sign-off run. The script was
seen to refuse a voltage file with one value changed to text (exit 1,
"VSS.voltage.csv:1000: can't parse"), a missing voltage file, and a DEF with
one M5 strap's coordinate broken (exit 1, "can't parse the special wire").

5 Not run
---------

The released grade's final DEF is no longer byte for byte that of release
1.2, since the grid changed in both grades. The fast grade's leakage ECO
fails until eco/leak.tcl skips such instances, so make signoff fails there.
Neither ECO layout was signed off, and the hand-off views and their rebuilt
check, the testbench and gate-level runs, equivalence, LVS, antennas, the
other own checks and the record check were not run on the new layouts.
The DRC deck ran on 38 of the die's 187 windows. runs/signoff.csv still holds the
figures of release 1.2, and the next recorded make signoff will rewrite
them. The macros' power in the IR analysis rests on the specification's
estimates, so every drop here is an estimate.
