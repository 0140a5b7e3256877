.. ============================================================================
.. low_power_derivative.rst : gated macro clocks of the low-power derivative
.. ============================================================================

===================================
Run record: Low-power derivative
===================================

The low-power derivative capers_cdr_lp is the compact derivative with a
clock gate in front of each of the 13 macro clock pins (specification,
section 14). This record gives the runs that settled the enable timing
(finding D2 of the design review), the tree stage (D1 and D3) and the
development sign-off of both configurations. Every run used THREADS = 4 on
the development build, from the sources of commit cf3fc32 and later commits
that changed only pictures, documents, CI and configuration keys. Setup is
at SS and hold at FF in ps. Up to detailed placement the clocks are ideal.

1 Patch and bench
-----------------

eco/lp/rtl.patch adds a cdr_clock_gate in front of rclk and wclk of each
register file, enabled by read_active and write_active, and one in front of
the phasor memory's clk, enabled by chip_enable. ``make lp`` applies it to
revision B's patched copy in build/lp. The locked bench passed on the copy's
RTL (design and bench, 16 of 16 items) and the access check found the
accesses of all 12 bench runs equal to revision B's, with no clock edge
outside an access or shift (test plan, section 8.1).

The first function run caught 5 of the 7 faults then planted.
error_clamp_no_event and error_clamp_held passed the bench, since the
sign-off's fault copies leave out built files of over 1 MB and the patched
bench's wrap_sat stimulus is one of them. The configuration now names
revision B's cases and the copy's among the files that each of those faults
needs. With the two gate faults added, the next run caught 9 of 9.

2 Enable paths at the trial placement
-------------------------------------

The search's read enables are combinational, and a gate samples its enable
against its own clock pin, which leads the macro pin. The enable paths were
therefore timed at the trial placement of commit 2d85a2e, with ideal clocks,
before the tree stage was written (``make GRADE=capers_cdr_lp
lp_enable_paths ENABLE_PATHS_STAGE=6_dpl``, report 6_dpl_enable_paths.rpt).
The report gives the setup slack at each gate's enable and at the macro
enable pin that the same signal drives, and takes 80 ps off the gate's slack
for the lead that the built tree will give it.

=============================  =====  ======  ============  ============  ==========
gate                           clock  macro   at the gate   at the macro  less lead
                                      enable
=============================  =====  ======  ============  ============  ==========
u_search.u_phasor.u_gate_clk   clk    ce_in   368.0         379.9         288.0
u_accum_c.u_bank0.u_gate_rclk  rclk   ren_in  439.2         449.9         359.2
u_accum_c.u_bank1.u_gate_rclk  rclk   ren_in  442.2         455.2         362.2
u_accum_y.u_bank1.u_gate_rclk  rclk   ren_in  454.4         462.6         374.4
u_accum_y.u_bank0.u_gate_rclk  rclk   ren_in  456.0         464.2         376.0
u_accum_x.u_bank0.u_gate_rclk  rclk   ren_in  473.6         487.6         393.6
u_accum_x.u_bank1.u_gate_rclk  rclk   ren_in  473.6         487.6         393.6
6 wclk gates                   wclk   wen_in  647.9 to      673.2 to      567.9 to
                                              663.2         679.4         583.2
=============================  =====  ======  ============  ============  ==========

Every path keeps at least 288 ps after the lead, so the search's enables stay
combinational and the one-cycle-ahead enables of the plan were not written.
The built tree's lead came out at 66.5 to 72.1 ps at SS (section 4), inside
the 80 ps taken here.

3 Tree stage
------------

flow/lp/cts.tcl finds each gate whose output reaches a macro clock pin,
takes the gates' clock pins off their nets before the tree is built, inserts
one buffer for each macro pin, named by that pin, and places it at a strap
pair within reach of the pin, with the gate one row from it. flow/lp/taps.tcl
taps the register tree at each gate's clock pin, pricing each tap by its
effect on the port registers below it, with the gate's and the buffer's
delay in the macro's arrival. The stage fails on a port register over 30 ps
or a macro pin over 25 ps from the mean register arrival.

In the first run of the stage the phasor memory's pin came out 69.4 ps
late (334.6 ps against a mean of 265.3 ps), which stretched the core_clk
spread to 74.3 ps. Its gate stands beside the macro's pin edge, below the
macro band, far from every leaf that arrives early enough. The stage now
clocks a gate that cannot reach the target from a leaf through a feed
buffer of its own (clkfeed_u_search_u_phasor_clk, BUFx4), tapped one level
higher on clknet_4_8__f_core_clk, and in the next run the pin came to
+0.4 ps. The kept run's log gives the decision::

   cts: u_search.u_phasor.u_macro/clk at 333.3 ps against a mean of 265.2, fed through a buffer
   cts: macro clock pins within +11.8 ps of the mean (u_accum_x.u_bank1.u_macro/wclk), target 25.0 ps
   cts: core_clk port registers within 10.3 ps of the mean (u_timing_loop.phase_valid$_SDFF_PP0_), limit 30.0 ps

The taps were chosen twice, as in the compact. In the first pass some
buffers came out BUFx12f. In the second, with every tap in place, each
buffer is a BUFx8, which drives one pin, where the compact's BUFx12f drove
both pins of a register file. The table gives each chain at the end of the
tree stage (report 7_cts_macro_buffers.rpt), with offsets from the mean
register arrival of 265.5 ps, on placement estimates.

==============================  ======  ===============  =======  ======  ================================
macro clock pin                 buffer  strap distance,  arrival  offset  tap
                                to pin  VDD / VSS um     ps       ps
                                um
==============================  ======  ===============  =======  ======  ================================
u_accum_c.u_bank0.u_macro/wclk  3.93    0.060 / 0.132    269.5    +4.0    clknet_leaf_25_core_clk
u_accum_c.u_bank0.u_macro/rclk  3.44    0.156 / 0.348    270.5    +5.0    clknet_leaf_25_core_clk
u_accum_c.u_bank1.u_macro/wclk  3.08    0.264 / 0.456    269.4    +3.9    clknet_leaf_25_core_clk
u_accum_c.u_bank1.u_macro/rclk  2.77    0.750 / 0.942    273.5    +8.0    clknet_leaf_26_core_clk
u_accum_x.u_bank0.u_macro/wclk  6.50    0.210 / 0.402    275.7    +10.2   clknet_leaf_26_core_clk
u_accum_x.u_bank0.u_macro/rclk  6.03    0.048 / 0.240    275.3    +9.9    clknet_leaf_26_core_clk
u_accum_x.u_bank1.u_macro/wclk  6.70    0.384 / 0.192    277.3    +11.8   clknet_leaf_26_core_clk
u_accum_x.u_bank1.u_macro/rclk  5.84    0.114 / 0.078    275.1    +9.7    clknet_leaf_26_core_clk
u_accum_y.u_bank0.u_macro/wclk  4.77    0.102 / 0.294    270.6    +5.1    clknet_leaf_26_core_clk
u_accum_y.u_bank0.u_macro/rclk  5.33    0.480 / 0.672    271.9    +6.4    clknet_leaf_31_core_clk
u_accum_y.u_bank1.u_macro/wclk  1.94    0.048 / 0.240    270.4    +4.9    clknet_leaf_31_core_clk
u_accum_y.u_bank1.u_macro/rclk  1.42    0.264 / 0.456    268.1    +2.6    clknet_leaf_31_core_clk
u_search.u_phasor.u_macro/clk   5.32    0.276 / 0.084    265.9    +0.4    clknet_4_8__f_core_clk,
                                                                          by the feed buffer
==============================  ======  ===============  =======  ======  ================================

The three taps on clknet_leaf_31_core_clk each have one port register
below them, which ends 10.3 ps from the mean (8.8 to 9.7 ps before the
taps). The phasor memory's buffer stands 5.3 um from its pin, against
13.5 um in the compact, at a strap pair that crosses the row below the
macro band beside the macro's pin edge, so no strap pair was added to the
grid.

The layout went on to GDS with the figures below (the corners, arrivals
and clock-slew reports of each stage, such as final_corners.rpt, and the
router's log). The arrivals reports list one clock pin of each macro, rclk
for the register files. The compact's final layout is given for comparison (run
record "Compact derivative floorplan", section 5).

========================  =========  ===========  ===========  ==============  ===========  ==============
stage                     setup SS   hold FF      clock slew,  macro pins      port         overflow
                                                  SS           from the mean   registers
========================  =========  ===========  ===========  ==============  ===========  ==============
tree, before repair       -54.7      -58.4 (SS)   n/r          +0.4 to +11.8   +10.3        n/a
repair                    +43.4      +9.9         64.3         +0.5 to +9.9    +10.3        n/a
global route              +45.0      +10.2        70.9         -3.3 to +13.2   +8.1         0 (717 tracks
                                                                                            at first)
final                     +67.9      +9.3         59.3         -0.7 to +8.5    +8.0         0
compact, final            +45.0      +7.4         64.7         -38.9 to +18.7  -4.3         0
========================  =========  ===========  ===========  ==============  ===========  ==============

The tree row was timed at the slow corner alone, before repair, and its
macro pins are the 13 of the table above.

The first global route had 717 tracks of overflow on 657 gcell edges, and
its congestion iterations cleared them. The tightest area is the compact's
over the macro band at (62.7, 98.0) to (65.0, 100.4) um, at 112% of what
detailed routing can fill against 117%. Detailed routing ended with 0
violations and 0 antenna violations. The worst clock-path slew of the final
layout is at the clock pin of u_accum_c.u_bank1.u_gate_wclk, and every gate
and buffer of the macro branches stays under the 80 ps limit in every mode
and corner (own clock-slew check, 0 of 10,332 pins over). The macro clock
pins themselves, which the gate could not drive within the limit (D1), see
35.8 to 38.6 ps at SS, worst at u_accum_x.u_bank1.u_macro/wclk, and 27.2 ps
at TT and 21.4 ps at FF, on both layouts.

The own layout check holds every macro clock pin to its own gate through
buffers alone (D3). It passed at placement (0 buffers, since the gates
drive the pins until the tree stage), at global route, on the final layout
and on the leakage ECO (1 buffer each), and refused a copy of the final
layout with u_accum_x.u_bank0's rclk moved onto its gate's clock net::

   macro clock gates: u_accum_x.u_bank0.u_macro/rclk is reached from port core_clk on net core_clk, not from u_accum_x.u_bank0.u_gate_rclk.u_icg

4 Sign-off development runs
---------------------------

``make signoff`` ran both configurations on the development build
(build/signoff/capers_cdr_lp and capers_cdr_lp_leak, logs
build/signoff/capers_cdr_lp.log and capers_cdr_lp_leak.log). The base run
passed 29 checks and the ECO's 30, its frozen check included, and each
failed two::

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file handoff/capers_cdr_lp/capers_cdr.lef
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for capers_cdr_lp: run once with --record, and commit it

The hand-off views were committed in their own commit after the runs had
started, and the new configurations have no recorded rows. Both checks are
left to the release run. The figures compare with the compact's release
1.5 runs as below.

=====================  =============  ===============  =============  ===============
figure                 compact        compact ECO,     capers_cdr_lp  capers_cdr_lp
                       release 1.5    release 1.5                     _leak
=====================  =============  ===============  =============  ===============
setup, func, SS        +45.2          +9.6             +71.2          +9.9
hold, func, FF         +7.4           +7.4             +9.4           +9.4
port skew, core_clk    4.1            4.1              10.3           10.3
workload power, TT     77.77 mW       77.61 mW         57.47 mW       57.10 mW
static drop, VSS       0.90%          0.90%            0.88%          0.88%
cell and macro area    11,158 um2     11,158 um2       11,259 um2     11,259 um2
=====================  =============  ===============  =============  ===============

The leakage ECO swapped cells by slack with the tree kept, and its report
(reports/leak.rpt of build/capers_cdr_lp_leak) gives setup falling from
+67.9 to +9.7 ps and leakage at SS from 1.590 to 1.230 mW. The own Vt-mix
check gives SLVT 3.5% and RVT 82.4% after it.

The clock-gating checks at the 13 enables were tabled from the ECO's run by
``make GRADE=capers_cdr_lp worst-paths`` (run record "Worst timing paths of
the sign-off run of capers_cdr_lp_leak", section 5), and taken the same way
on the base layout with scripts/worst_paths.tcl. The table gives the worst
enable of each kind.

===============================  ===================  ===================  ===================
enable                           setup SS, base       setup SS, ECO        hold FF, both
===============================  ===================  ===================  ===================
phasor memory clk                +191.8               +19.3                +165.1 / +183.7
C bank rclk                      +218.5               +191.7               +117.3
X and Y bank rclk                +264.1               +238.3               +112.4
bank wclk                        +416.1               +416.1               +103.7
===============================  ===================  ===================  ===================

The phasor memory's gate is the exception. On the base layout its worst
enable path starts at u_cdc.closed_control[0] (ENABLE of the applied set).
On the ECO it starts at the core reset synchronizer, u_core_rst_sync.sync,
because commit_write is gated by the synchronized reset so that the phasor
memory takes no write in reset. That path runs through the synchronizer's
test bypass multiplexer and three buffers that the ECO made RVT, and keeps
only +19.3 ps. Every other enable keeps over +190 ps of setup on the ECO, and
the least hold is +103.7 ps (u_accum_c.u_bank1.u_gate_wclk). The gates' clock
pins lead their macro pins by 66.5 to 72.1 ps at SS.

5 Power
-------

``make power_split
POWER_SPLIT_COMPACT=/var/cache/capers_rel15/signoff/capers_cdr_compact_leak``
split the workload power of the compact's release 1.5 leakage ECO and of
the derivative's development one (build/power_split/power_split.rpt)::

   component                                                           compact_leak               lp_leak
   macro clock pins (internal power of the macro views)                    39.38 mW              18.75 mW
   fixed SRAM estimate (power_mw less the instances)                       23.00 mW              23.00 mW
   clock tree (clkbuf, clkload cells and clock gates)                       3.18 mW               3.14 mW
   logic (other cells) and macro data pins                                 11.09 mW              11.26 mW
   leakage (every instance)                                                 0.96 mW               0.95 mW
   total (power_mw)                                                        77.61 mW              57.10 mW
   saving: 20.51 mW (compact_leak less lp_leak)

The saving is that of the specification's estimate (20.07 mW) within
0.5 mW, and the two layouts are under the 64 mW goal by 6.5 and 6.9 mW.
The macro clock pins come to 6.19 pins' worth at 3.03 mW each in the power
check's interval (4,527 to 9,211 ns, 10.3 windows), against the 6.375 that
the access check counts over whole windows. That difference was not traced.

6 Weaknesses, failures and what was not run
-------------------------------------------

The phasor memory's gate keeps +19.3 ps of enable setup at SS on the
leakage ECO, against +191.8 ps on the base layout. The ECO swaps by slack
down to its 10 ps setup margin at SS and keeps no more on the gate
enables, so its swaps took most of this path's slack. The path passes sign-off, but it is the thinnest margin that
the gates add, and a change of the ECO's swaps or of the reset
synchronizer's buffering reaches it first.

The rebuilt and record checks failed in both development runs for the
reasons of section 4, and the release run will judge them. The power was
measured at WINDOW = 8 only, and the hand-off datasheet's figures for other
windows are computed from the edges per window. The arrivals reports give
one clock pin of each register file, so the wclk offsets after the tree
stage were not listed.
