.. ============================================================================
.. compact_floorplan.rst : floorplan and clock tree of the compact derivative
.. ============================================================================

=========================================
Run record: Compact derivative floorplan
=========================================

The compact derivative capers_cdr_compact is the released grade's function,
revision B's patched RTL copy at LANES = 5, in an outline derived at 62% of
the free area instead of 54% (specification, section 13). This record gives
the trials that fixed its outline, spares, regions and clock tree. Every
run used THREADS = 4 on the development build. Setup is at SS and hold at
FF in ps. Up to detailed placement the clocks are ideal.

1 Outline
---------

The outline was fixed from revision B's netlist before the first placement
(stage report 2_floorplan.rpt of flow/compact/floorplan.py).

=========================================  ==========================
quantity                                   value
=========================================  ==========================
cells after the scan swap                  48,893, 7,609.1 um2
macros                                     2,960.6 um2
keep-out, released 629 sites x 99 rows     33.966 x 26.730 um, 907.9 um2
die target at 62%                          16,141.2 um2
outline                                    372 rows x 2,976 sites
die                                        160.704 x 100.440 um, 16,141.1 um2
utilization of the free area               62.00%
bank channels                              17.03 um
phasor macro south edge                    26.88 um
=========================================  ==========================

The die is 89.6% of the released 18,020.7 um2, 1,879.6 um2 less, and 8.9
um2 under the ceiling of 16,150 um2. The keep-out keeps the released size
and covers 0.2 W by 0.25 H of the new outline (32.14 x 25.11 um).

2 Spares
--------

The first floorplan kept the released pitches and placed 40 groups: 9 in
tone and loops and 6 in the front end instead of 12 and 9, since both
regions shrink with the outline (tone and loops 35.4 x 27.1 um, front end
48.2 x 55.2 um) and a region takes one group per pitch square. Pitches of
11 um and 24 um give the released counts again, 46 groups in all (stage
report 3_spares.rpt).

3 Regions
---------

The regions are boxes of the density report and of the spare grid, not
fences. In the released placement and in the compact's first placement the
placer put u_tone's registers in the front end and the western lanes, the
loops west of the centre and in the southwest, and u_search's lanes across
the lanes and into the tone-and-loops box below the phasor macro. Fencing
the planned units into the southeast was tried against this, from the same
spares database, with an exclusive region of OpenDB and timing-driven global
placement, then the flow's scan and detailed placement stages. Only
registers carry unit names (1,715 cells of u_tone and both loops), so the
"cones" trials also fenced every unnamed cell whose loads were all members
(8,666 cells, 1,399 um2). One seed proved misleading, since the unguided
setup at placement ranges from -43.1 to +1.8 ps over seeds 1 to 4, so every
trial ran with seeds 1 to 4. The table gives the means over the four seeds
at detailed placement.

====================================  ===============  ==================  ======  ==============
trial                                 wire (HPWL) um   setup WNS ps        TNS ps  hold ps
====================================  ===============  ==================  ======  ==============
unguided                              233,839          -21.4 (-43 to +2)   -48     -9.4 to -10.0
named registers, x 0.60 to 1.00 W     297,096 (+27%)   -24.0 (-44 to -9)   -269    -9.2 to -9.7
cones, x 0.60 to 1.00 W               249,978 (+6.9%)  -27.0 (-45 to -18)  -70     -8.0 to -9.3
cones, x 0.45 to 1.00 W               244,007 (+4.3%)  -25.7 (-42 to -17)  -91     -9.1 to -10.3
loops only, planned box               248,238 (+6.2%)  -81.7 (-94 to -73)  -355    -9.0 to -10.2
====================================  ===============  ==================  ======  ==============

Every fence lengthens the wires and none improves setup beyond the seed's
own spread. Fencing the named registers alone stretches their unnamed logic
across the fence edge (u_tone.power_s4 to power_star), and fencing the loops
alone makes the timing loop's own paths the worst (d_q and theta_q to
phase_y, -73 to -94 ps). The phase words do not need their registers near
the east pins: unguided, phase_x[0] keeps 218 ps with its register about
100 um west of its pin. The region table of the specification was therefore
rewritten from the data flow that the placer found, with the boxes kept, and
no unit is guided. The trials above were run from scripts outside the
flow, and section 3.1 repeats them with the project's own make target.

3.1 Repeated trials
~~~~~~~~~~~~~~~~~~~

``make GRADE=capers_cdr_compact fence_trials`` (scripts/fence_trials.mk)
repeats the trials outside CI and ``make signoff``. It copies the compact's
3_spares.odb, floorplan plan and synchronizer list into a folder of its
own. Each trial and seed then runs the fenced global placement of
scripts/fence_trials.tcl, the flow's scan and detailed placement stages,
and scripts/fence_measure.tcl. A fence is an exclusive region of OpenDB
holding one group. Its box is the plan's tone-and-loops box (y 0 to
0.27 H) reaching west to the trial's share of W, snapped inward to the site
and row grid, so that it ends at y = 27.000 um. The loops-only trial fences
the cones of u_timing_loop and u_pol_loop (2,923 cells, 423.7 um2) in the
planned box from 0.78 W. The measure fails when a member lies outside its
box or another movable cell inside it, and ``make fence_trials_bad`` shows
it refusing a copy of one run with one member moved out. HPWL is taken over the pin centres
of every signal and clock net, which is the figure that detailed placement
reports after mirroring. Setup is at SS and hold at SS and FF, with ideal
clocks and placement parasitics.

The run used the release 1.5 build's spares database of the compact, with
THREADS = 4 and two runs side by side. Its 20 runs took 434 s. The table
gives the means over seeds 1 to 4 from its report fence_trials.rpt.

====================================  =====  ================  ===================  ======  =============  =============
trial                                 cells  wire (HPWL) um    setup WNS ps         TNS ps  hold SS ps     hold FF ps
====================================  =====  ================  ===================  ======  =============  =============
unguided                              0      233,839           -21.4 (-43 to +2)    -48     -9.4 to -10.0  -10.2 to -11.1
named registers, x 0.60 to 1.00 W     1,715  295,946 (+26.6%)  -28.5 (-39 to -15)   -288    -8.6 to -9.8   -10.2 to -11.1
cones, x 0.60 to 1.00 W               8,666  249,531 (+6.7%)   -67.2 (-136 to -34)  -461    -8.6 to -9.2   -9.7 to -10.7
cones, x 0.45 to 1.00 W               8,666  244,956 (+4.8%)   -54.1 (-85 to -23)   -425    -9.1 to -10.2  -10.2 to -11.3
loops only, planned box               2,923  248,005 (+6.1%)   -76.1 (-87 to -63)   -526    -8.9 to -10.1  -10.7 to -11.2
====================================  =====  ================  ===================  ======  =============  =============

The unguided row equals the first row of the table above in every figure,
since it is the flow's own placement, and that table's hold column is
therefore at SS. The fenced rows keep that table's wire lengths within
0.5% and its order, but not its setup. The cones fences come out 28 to
40 ps worse in mean setup than listed there, the named registers 4.5 ps
worse and the loops only 5.6 ps better. The scripts of the first trials were
not kept, so the difference cannot be traced. In both runs every fence
lengthens the wires and none improves on the unguided mean setup, so the
region table stands as it is.

4 Clock tree
------------

The tree stage of the compact prices each macro tap at the port registers
below the tapped net and places each macro clock buffer at a strap stack
pair (flow/compact/cts.tcl and taps.tcl). The trials below start from the
same placed database. Offsets are from the mean register arrival at the end
of the tree stage (report 7_cts_arrivals.rpt), on placement estimates.

================================  ===================  ====================  ==============================
tree stage                        core_clk port        macro clock pins      note
                                  registers
================================  ===================  ====================  ==============================
released stage                    +26.2 ps             -19.6 to +17.7 ps     u_core_rst_sync.meta
priced taps, buffers at stacks,   -2.3 ps              -19.6 to +45.5 ps     u_accum_x.u_bank0 and
one pass, 8 leaves                                                           u_accum_y.u_bank1 late
16 leaves                         -2.7 ps              -24.5 to +40.4 ps     u_accum_x.u_bank0 late
16 leaves, two passes             -2.9 ps              -40.1 to +19.4 ps     kept
================================  ===================  ====================  ==============================

The released stage put the core reset synchronizer's first flop 26.2 ps
late, under the 30 ps target but with little margin. With the port
registers priced, the tap that the released stage chose for
u_accum_x.u_bank0 (clknet_4_1_0_core_clk) was refused, since it moved the
port registers below it past the 22 ps aim, and the worst port register
came to -2.3 ps. A buffer at a strap stack stands 0.1 to 6 um farther from
its macro's pins than one at the pins, and most taps that would bring it to
the mean then load their net beyond the 64 ps slew aim. In one pass each
tap is priced before the later taps load the nets above it, and
u_accum_x.u_bank0 ended 45.5 ps late. Choosing every tap a second time,
with all of them in place, traded that for -40.1 ps on the same macro, which
puts its read paths ahead and its write paths behind. The macros' paths
kept their slack through repair and routing (section 5).

Every macro clock buffer stands within 0.81 um of a VDD strap and 1.00 um of
a VSS strap (report 7_cts_macro_buffers.rpt). The phasor macro's buffer
stands 13.5 um west of the macro's pins, at (113.99, 73.71), because no
strap pair crosses its row between the east bank of u_accum_c and the
phasor macro's halo. Its pin arrives 18.1 ps early on the final layout.

5 Layout
--------

The layout with the kept tree stage reached GDS with the figures below
(flow reports final_corners.rpt, final_arrivals.rpt, final_clock_slew.rpt
and 8_repair_regions.rpt, and the router's log).

=====================================  ==========================
figure                                 value
=====================================  ==========================
setup at SS, base layout               +45.0 ps
hold at FF, base layout                +7.4 ps
core_clk port registers                -4.3 ps (u_pol_loop.difference_s1[58])
clock-pin slew at SS                   64.7 ps, 0 pins over 80 ps
global routing                         0 overflow after the congestion iterations
detailed routing                       0 violations, 0 antenna violations
region densities after repair          front end 69.1%, lanes 67.6%, tone and
                                       loops 65.8%, control 62.8%, macro band 66.1%
leakage ECO                            setup +9.5 ps, hold +7.4 ps, SLVT 4.9%,
                                       RVT 77.8% of the function cells
=====================================  ==========================

The global route's first pass had 474 tracks of overflow on 426 gcell
edges and its congestion iterations cleared them. The tightest area is over
the macro band at (62.7, 98.0) to (65.0, 100.4) um, where the register
files' M4 pins leave into the channels, at 117% of what detailed routing
can fill.
