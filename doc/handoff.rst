.. ============================================================================
.. handoff.rst : Capers-CDR views for the top level
.. ============================================================================

==========================
Capers-CDR hand-off views
==========================

1 Design
========

Capers-CDR is the clock recovery block of the two-carrier coherent receiver
DSP. The top level places it once per carrier as a hard macro of
169.830 x 106.110 um, with the northeast corner left free for the die's
process and thermal monitor. The block is flat and holds seven SRAM
macros. It comes in two speed grades with the same footprint, so that either
drops into the same place. The released grade (capers_cdr) is timed at
1.125 GHz on core_clk and the fast grade (capers_cdr_fast) at 1.25 GHz, both
with hclk at 400 MHz. Sections 2 to 8 describe the released grade,
section 9 gives the fast grade where it differs, section 11 gives
revision B of both grades, section 12 the compact derivative of the
released grade, capers_cdr_compact, and section 13 its low-power derivative,
capers_cdr_lp.

Both grades are handed off from release 1.7. The views of each grade are
built from its leakage ECO's routed database (build/capers_cdr_leak and
build/capers_cdr_fast_leak) by ``make handoff`` and
``make GRADE=capers_cdr_fast handoff``. The release run rebuilds all ten
layouts from synthesis to GDS, builds every hand-off and then signs off
each configuration. It runs on a clean clone of commit 239df76::

    make signoff SIGNOFF_FLAGS=--record THREADS=4

Each figure in this datasheet names its run. Figures of the layouts and
views come from the development build of commit 3fc2f7a, from which the
release 1.7 layout digests were written. The sign-off figures and the own
checks' results are those of the release 1.7 run, unless a section names
the development build for an own check. The release run holds
each of its ten rebuilt layouts to that digest (``make
layout_digest_check``), so both runs describe the same layouts. The
committed LEF and timing models (handoff/ for the released grade,
handoff/capers_cdr_fast/ for the fast grade) were written by ``make
handoff-commit``, and the development build rebuilt every one of them byte
for byte. The LEFs are those of release 1.6, and every timing model changed
with the layouts.

Release 1.7 is revision A with spare cells in the base layers of both
grades (section 4.5), so that a later change of function can be made in
metal only. It differs from release 1.6 in these points, each of which
changes every layout:

* A status snapshot waits until the loops of a window have finished, so
  that one snapshot never mixes the results of two windows (specification,
  section 6.4).
* An APPLY or hypothesis 7 write whose wait for a set or commit ends in a
  core reset ends with ERROR, as one that arrives during the reset does.
* scan_en is timed in the shift mode, with one budget at core_clk's mean
  arrival (section 3). The scan stage ends the scan_en tree with a buffer
  at the port, and the repair and global-route stages also repair hold in
  the shift mode, at the scan_en ends that miss the margin.

In the release run ``make layout_digest_check`` found all ten rebuilt
layouts equal to their release 1.7 digests, so the development build's
figures describe the release layouts. When the figures of this datasheet
were taken the release run had signed off all ten configurations, and every
one gave SIGNOFF PASS: the base layouts of the two grades and of both
derivatives with 30 checks passed, and their leakage ECOs and the two
revision B layouts with 31. The own checks behind each of these runs
passed and refused their bad inputs. The checks of each grade's hand-off and
ECO, which run last (``make handoff-bad`` of every hand-off, revision B's
LEF, digest, equivalence and DRC checks, and the low-power derivative's LEF
and access checks), passed and refused their bad inputs too. This
datasheet keeps the name "released grade" for capers_cdr.

2 Views
=======

2.1 Contents
------------

``make handoff`` writes the views below into HANDOFF_DIR, all named after
the block. HANDOFF_DIR is build/handoff/GRADE, where the Makefile's GRADE
picks the grade, so the released grade's views lie in
build/handoff/capers_cdr and the fast grade's in build/handoff/capers_cdr_fast.

==========================  ======================================================  ==================
file                        content                                                 committed
==========================  ======================================================  ==================
capers_cdr.gds              layout, a copy of the routed database's final.gds       no
capers_cdr.lef              abstract: pins as placed, supply pins, obstructions     handoff/
capers_cdr_phys.v           final netlist with fillers, taps and decaps             no
capers_cdr.v                final netlist without physical cells                    no
capers_cdr_func.sdc         constraints of the functional mode, one file            no
capers_cdr_shift.sdc        constraints of scan shift, one file                     no
capers_cdr_ss.spef          parasitics, for the slow corner                         no
capers_cdr_tt.spef          parasitics, for the typical corner                      no
capers_cdr_ff.spef          parasitics, for the fast corner                         no
capers_cdr_ss.lib           timing model of func at the slow corner                 handoff/
capers_cdr_tt.lib           timing model of func at the typical corner              handoff/
capers_cdr_ff.lib           timing model of func at the fast corner                 handoff/
capers_cdr_shift_ss.lib     timing model of scan shift at the slow corner           handoff/
capers_cdr_shift_tt.lib     timing model of scan shift at the typical corner        handoff/
capers_cdr_shift_ff.lib     timing model of scan shift at the fast corner           handoff/
capers_cdr_scan_chains.rpt  scan chains with their lengths and inversions           no
==========================  ======================================================  ==================

The LEF and the six timing models are committed by ``make handoff-commit``,
in handoff/ for the released grade and in handoff/capers_cdr_fast/ for the
fast grade. The sign-off's rebuilt check holds them to the ones in
build/handoff/GRADE, pairing the files by name. The GDS, the netlists, the
constraints and the parasitics are always built, never committed. The
tools' logs and the files between the views lie in HANDOFF_DIR/work. The kit
ships no layout for the SRAM macros, so they are empty cells in the GDS, and
the top's merge must supply their layout where one exists.

2.2 Building and checks
-----------------------

The routed database is read from HANDOFF_SRC (build/GRADE_leak, so
build/capers_cdr_leak for the released grade), which must hold final.def,
final.gds and final.v. The keep-out is read from the floorplan plan of the
base layout (plan_keepout), which the ECO keeps. Every view is read back
before ``make handoff`` ends, and the target fails at the first check below
that does not hold.

==========================  ==========================================================================
view                        check
==========================  ==========================================================================
LEF                         read back by OpenROAD's database reader together with the routed DEF.
                            Every pin of the DEF is in the LEF with the same direction, use, layers
                            and shapes, and the same holds the other way. No pin shape lies outside
                            the die or in the keep-out. VDD and VSS have shapes on M8 and M9 and
                            nowhere else. No obstruction reaches into the keep-out, and the
                            obstructions on M1 to M9 and V1 to V8 cover the rest of the die.
netlists                    The same ports. The netlist without physical cells holds every other
                            instance of the final netlist under the same master, and no filler, tap
                            or decap.
SDC                         Each timer reads the mode's own files and the written file in runs of
                            their own, on the netlist and the SPEF at the slow corner. OpenSTA
                            must give the same clocks and the slack of every port to 0.01 ps. The
                            layout tool must give the same clocks and the same constrained ports.
timing models               Read back by OpenSTA, each mode's three models apart. Each has the LEF's
                            signal pins with their directions and the supply pins VDD and VSS.
                            Every output has a clock arc, and its clock-to-output falls from the
                            slow model to the typical one and from there to the fast one. In the
                            shift models every scan_in pin and scan_en also have a setup and a
                            hold arc.
==========================  ==========================================================================

``make handoff-bad`` gives the extraction the placed DEF and the LEF writer a
plan without a keep-out, and damages a copy of each view (an obstruction in
the keep-out, a pin moved off the die, an output delay left out, a model pin
left out, the slow model given as the fast one, a model cut off, the setup
and hold arcs of scan_in[0] left out of the fast shift model, the setup arcs
of scan_en left out of the same model, a filler in the netlist). It fails
unless each script and check refuses its input.

2.3 Corners and parasitics
--------------------------

The three corners are those of the kit's cell libraries. The SRAM macros
have one typical view, which serves every corner under its own derate.

========  ==================  =============  ====================  ==========================================
corner    cell libraries      conditions     macro views           model libraries (func, shift)
========  ==================  =============  ====================  ==========================================
SS        ASAP7 SS, L R SL    0.63 V, 100 C  typical, 10% derate   capers_cdr_ss, capers_cdr_shift_ss
TT        ASAP7 TT, L R SL    0.70 V, 25 C   typical, 10% derate   capers_cdr_tt, capers_cdr_shift_tt
FF        ASAP7 FF, L R SL    0.77 V, 0 C    typical, 10% derate   capers_cdr_ff, capers_cdr_shift_ff
========  ==================  =============  ====================  ==========================================

The hand-off SPEF is the final stage's extraction. flow/extract.tcl runs in
OpenROAD on one thread from the routed DEF, with the kit's rules file and the
cut resistances of the platform's RC file, and the final stage and the
hand-off both run it. Its SPEF equals the sign-off's parasitics of each
corner line for line, the header aside. The own check ``own_parasitics``
(scripts/own_checks.mk, scripts/spef_compare.py) compares the two after
every sign-off run and fails on any other difference. In the release 1.7
run it found the hand-off SPEF of the released grade (60,353 nets) equal to
the leakage ECO's parasitics at SS, TT and FF.

ASAP7 has one set of extraction rules and no corner models for the wires, so
one SPEF serves the three corners under three names. The corners differ
only in their cell libraries, and the constraints' 5% derate applies to the
nets as to the cells.

2.4 Constraints
---------------

Each mode's constraints are read in OpenSTA at the slow corner, with the
clocks propagated and the SPEF read, as the sign-off reads them, and written
out as one file with nothing sourced. Times are in ps and loads in fF, the
units of the kit's libraries, and the files set no units. The port budgets
count from the mean clock arrival at the block's registers (section 3), which
the written file fixes as a register clock pin given with -reference_pin on
each port delay.

The files are written by OpenSTA, not by the layout tool, because the
sign-off reads the constraints in OpenSTA and the two timers choose the
reference registers apart. The layout tool reads the OpenSTA files with the
same ports constrained. On the released grade's views of the development
build its slacks on them differ from those it gives on the mode's files by
up to 11.8 ps in func and in shift, because on the mode's files it takes a
reference register of its own choice.

2.5 Timing models
-----------------

Each mode has a model at each corner, capers_cdr_CORNER.lib for func and
capers_cdr_shift_CORNER.lib for scan shift. Each is written by the layout
tool (write_timing_model) in a run of its own with only that corner's
libraries loaded, the SPEF read and the clocks propagated. With several
corners loaded, the fast model takes the slow clock-to-output. The
constraints are the mode's own (capers_cdr_func.sdc or capers_cdr_shift.sdc)
without set_driving_cell, from a copy of the constraints folder that the make
rule writes, because a driving cell on the clock ports would count into
every arc and the top gives its own drivers.

The setup and hold arcs hold the constraints' 5% derate but no clock
uncertainty. The clock-to-output arcs, early and late, are written without
the derate. The top must therefore add its own uncertainty to every arc and
derate the block's cell delays as its own, which OpenSTA does with
set_timing_derate -cell_delay.

The arcs are compared with the layout tool's flat timing of the routed
layout (``make arc_compare``, scripts/arc_compare.tcl), on every port of both
modes at SS, TT and FF. Each flat run reads its corner's libraries alone,
the hand-off SPEF and the mode's hand-off constraints without their port
delays, loads, driving cells and clock uncertainty, and times each port at
an ideal clock edge with 0 ps input slew and 5 fF. Setup and hold are timed
with the constraints' derate and clock-to-output without it, as the models
are written.

For release 1.7 the comparison ran on the committed models of all six
hand-offs, against the development build of 3fc2f7a. ``make arc_compare``
compared the released grade, ``make GRADE=capers_cdr_fast arc_compare`` the
fast grade and ``make GRADE=capers_cdr_compact arc_compare`` the compact
derivative, each on its built hand-off folder. ``make GRADE=capers_cdr_fast
ARC_CONFIG=capers_cdr_fast_revb arc_compare`` and ``make GRADE=capers_cdr_lp
ARC_CONFIG=capers_cdr_lp arc_compare`` compared the fast grade's revision B
and the low-power derivative, and the released grade's revision B was
compared in the same way with ARC_MODELS, ARC_VIEWS and ARC_LAYOUT set to
handoff/revb, build/handoff/capers_cdr_revb and build/capers_cdr_revb. Each
of these four runs first requires every committed model to equal the one
built in the hand-off folder byte for byte, and all did. The tolerances are
0.25 ps for setup and hold and 1.0 ps for clock-to-output, set after the
first run's figures were seen.

Every arc of the two grades, in both revisions, agreed within the
tolerances. The comparison failed on both derivatives, on the setup arcs of
a few AHB write data inputs. In the compact's SS models of both modes the
setup of ahb_hwdata[5] lies 0.269 ps above the flat figure. In the
low-power derivative's models of both modes those of ahb_hwdata[1],
ahb_hwdata[2], ahb_hwdata[5] and ahb_hwdata[7] lie up to 0.453 ps above it
at SS, 0.410 ps at TT and 0.252 ps at FF. Every other arc of the
derivatives agreed. The failing arcs are
pessimistic by under 0.5 ps, so a top timed with them is not put at risk,
but the derivatives' models do not pass the comparison, and the cause was
not found.

The table gives the worst difference, model less flat, of each kind over
both modes, in ps. Every functional model has 304 setup arcs on 151 inputs
and 298 hold arcs on 149 inputs. Every shift model has 308 setup arcs on 152
inputs and 302 hold arcs on 150 inputs, the eight arcs of scan_en included.
Every model has 166 arcs of each clock-to-output kind on 83 outputs.

====================  ======  ======  ======  =============  =============
models                corner  setup   hold    output, late   output, early
====================  ======  ======  ======  =============  =============
capers_cdr            SS      +0.227  +0.005  +0.516         -0.565
\                     TT      +0.125  +0.005  +0.488         -0.366
\                     FF      +0.138  +0.005  +0.414         -0.266
capers_cdr_revb       SS      +0.225  -0.005  +0.515         -0.561
\                     TT      +0.128  -0.005  +0.489         -0.365
\                     FF      +0.137  -0.005  +0.414         -0.268
capers_cdr_fast       SS      +0.165  +0.005  +0.464         -0.610
\                     TT      +0.131  -0.005  +0.545         -0.406
\                     FF      +0.121  -0.005  +0.318         -0.272
capers_cdr_fast_revb  SS      +0.162  +0.005  +0.461         -0.613
\                     TT      +0.130  -0.005  +0.541         -0.401
\                     FF      +0.123  -0.005  +0.317         -0.274
capers_cdr_compact    SS      +0.269  -0.005  +0.536         -0.615
\                     TT      +0.219  -0.005  +0.482         -0.389
\                     FF      +0.192  -0.005  +0.381         -0.279
capers_cdr_lp         SS      +0.453  -0.005  +0.848         -0.879
\                     TT      +0.410  -0.005  +0.327         -0.553
\                     FF      +0.252  -0.005  +0.262         -0.372
====================  ======  ======  ======  =============  =============

The flat clock-to-output times with the derate are 1.048 to 1.052 times the
late arcs and 0.950 to 0.952 times the early ones. ahb_htrans[0] and
test_mode have no arc and no flat path in any model, and scan_en has none
in the functional models, where it is held at 0. In the shift models the
eight arcs of scan_en, setup and hold to each clock, agree with flat timing
within 0.005 ps. The setup arcs of the hclk inputs, which pass through the
AHB decode, are up to 0.227 ps above the flat figure in the two grades
(ahb_hwdata[22] of the released grade at SS) and up to 0.453 ps in the
derivatives, as above. Those of the core_clk inputs are within 0.006 ps.
``make arc_compare_bad`` on the released grade's hand-off and on the fast
grade's revision B refused a model with 10 ps added to one setup arc, flat
figures that had lost one output, and that model in place of the one in the
hand-off folder.

The reset ports are the exception to the models' agreement with the
constraints. Every path from core_rst_n and hresetn is bounded by
set_max_delay -ignore_clock_latency, which the models leave out, so their
setup arcs hold the register setup with the clock tree counted. They agree
with flat timing with that bound lifted, within 0.01 ps. Against the bound
the released grade's models of both revisions are 84 to 186 ps optimistic,
and core_rst_n to hclk in func 1,696 to 1,750 ps. The fast grade's are 78 to
178 ps and 1,787 to 1,840 ps optimistic. The top must bound these paths
itself.

Each clock-to-output arc has a second timing group, marked sdf_cond "1'b1",
which holds its early times. The tool leaves out path exceptions with
-through or -to, which in these constraints all end at registers inside the
block, and the max-delay bound of the reset ports, which the top must give
(below). test_mode is held by case analysis in both modes and scan_en in
func, so there they have pin loads and no arcs. In shift scan_en is timed
(section 3), and the shift models give it setup and hold arcs.

The figures in this section are read at an ideal clock edge, with inputs
switching in 0 ps and outputs loaded with the 5 fF of the specification.
Clock-to-output counts from the clock port, so it holds the clock tree's
delay. The port budgets of section 3 count from the mean register arrival
instead. The figures come from the reports liberty.rpt and liberty_shift.rpt
of the development build (HANDOFF_DIR/work), whose models are the committed
ones. The minimum periods and early times are read from the models'
minimum_period groups and early timing groups at the same point, with the
Liberty reader of flow/handoff_check.py.

2.5.1 Functional models
~~~~~~~~~~~~~~~~~~~~~~~

The functional models give the figures below. The clock tree delays are
those from the clock port to the registers, early and late.

=========================  ==============  ==============  ==============
figure                     SS              TT              FF
=========================  ==============  ==============  ==============
ahb_* clock-to-output      343.9-448.3 ps  237.8-304.7 ps  177.6-223.4 ps
phase_* clock-to-output    445.7-524.8 ps  307.4-358.8 ps  230.2-265.5 ps
scan_out clock-to-output   341.4-617.3 ps  236.6-422.8 ps  178.7-313.8 ps
core_clk tree, early/late  182.2/237.2 ps  134.1/171.8 ps  106.6/135.5 ps
hclk tree, early/late      141.3/170.4 ps  104.5/123.7 ps  83.5/98.4 ps
core_clk minimum period    879.4 ps        622.0 ps        489.7 ps
hclk minimum period        1193.1 ps       820.1 ps        609.4 ps
=========================  ==============  ==============  ==============

2.5.2 Scan shift models
~~~~~~~~~~~~~~~~~~~~~~~

The shift models hold the same kinds of arcs as the functional ones. Each
scan_in pin has a setup and a hold arc to the clock of its chain (hclk for
chains 5 and 12, core_clk for the others), and each scan_out pin a
clock-to-output arc from it. No arc runs from scan_in to scan_out, since
every chain holds flops. scan_en has a setup and a hold arc to core_clk and
another pair to hclk, each over the SE pins and clock gate test enables of
that clock's registers. The functional ports
keep their arcs, as the shift constraints keep their budgets. With
test_mode at 1 the resets bypass their synchronizers and reach the
registers' synchronous resets, so core_rst_n and hresetn get setup arcs of
several hundred ps where the functional models give -47 to -84 ps. The
clock trees are those of the functional models.

The shift models give the figures below. Setup and hold count from the
clock port's edge, and a negative setup lets the data arrive after it.

=============================  ==================  ==================  ==================
figure                         SS                  TT                  FF
=============================  ==================  ==================  ==================
scan_in setup                  -52.6 to 28.1 ps    -48.5 to 4.9 ps     -43.9 to -6.4 ps
scan_in hold                   48.4 to 128.0 ps    46.2 to 100.4 ps    47.3 to 86.3 ps
scan_en setup, core_clk/hclk   885.8/714.1 ps      583.6/480.8 ps      423.2/351.6 ps
scan_en hold, core_clk/hclk    114.4/-35.1 ps      92.6/-19.2 ps       83.8/-6.5 ps
scan_out clock-to-output       341.4-617.3 ps      236.6-422.8 ps      178.7-313.8 ps
scan_out, early times          321.9-527.3 ps      223.9-371.2 ps      169.1-281.6 ps
core_rst_n setup               494.6 ps            321.7 ps            225.3 ps
hresetn setup                  829.2 ps            536.9 ps            375.7 ps
core_clk minimum period        879.4 ps            622.0 ps            489.7 ps
hclk minimum period            1193.1 ps           820.1 ps            609.4 ps
=============================  ==================  ==================  ==================

Shift runs both clocks at 10 ns, and the scan ports have 2.0 ns of input and
output delay (section 3), so setup leaves more than 7.5 ns at the scan ports
even at SS. The layout tool's timing of the shift constraints at SS
(sdc_shift.layout_reference in HANDOFF_DIR/work) gives the scan ports setup
slacks of 7,520 to 7,800 ps and hold slacks of 45.9 to 84.9 ps at scan_in
and 100.5 to 292.9 ps at scan_out, and scan_en 6,862 ps of setup and
59.5 ps of hold. The binding figure at the top is the hold at scan_in. The
top must hold each scan_in bit for the arc's figure after the clock edge at
the block's clock port, plus its own hold uncertainty, which is up to
128.0 ps at SS and 86.3 ps at FF.

scan_en is free in shift, so no clock gate's test enable is held, and
OpenSTA passes the clock through every gate as the layout tool does. On the
development build of the released grade, OpenSTA times every scan port of
the hand-off netlist in shift (sdc_shift.reference in HANDOFF_DIR/work).
The models are Liberty cells with no gate inside, so a top sees their arcs
as written in either timer.

2.5.3 Use at the top
~~~~~~~~~~~~~~~~~~~~

The top times each mode in sessions of its own, one corner a session, with
the block's model of that mode and corner in place of its netlist. Setup is
judged at SS and hold at FF, with the top's own drivers on the block's
inputs and its own loads on the outputs. In shift the top's constraints run
core_clk and hclk at 10 ns in phase, hold test_mode at 1 and leave scan_en
free, as capers_cdr_shift.sdc does. The top then times the scan ports,
scan_en among them, against its tester's or its own chains' timing, and the
functional ports against the functional budgets.

Shift can also be timed flat, with the netlist (capers_cdr.v), the SPEF and
capers_cdr_shift.sdc, in OpenSTA, the layout tool or the sign-off command.

3 Pins and budgets
==================

The ports and their functions are given in the Capers-CDR interface, section
1, and the budgets are the Capers-CDR sign-off limits and the port entries of
the sign-off configuration. The abstract has 239 signal pins, all on the
block's edge with a depth of 0.3 um, and the supply pins of section 5. The
pins of each group are placed as below. Positions along the edge are in um,
from the south edge for the west and east pins and from the west edge for
the south pins.

===================================  =====  =====  ======  ============  =======================================
group                                bits   edge   layers  along edge    budget (func)
===================================  =====  =====  ======  ============  =======================================
bin_valid, bin_start, bin_data       82     west   M4, M6  21.8-70.0     400 ps input delay on core_clk
core_rst_n                           1      west   M4      21.2          asynchronous, one core_clk period
phase_valid, phase_x, phase_y        33     east   M4, M6  3.2-25.5      445 ps output delay on core_clk, 10 fF
ahb_hsel, haddr, htrans, hsize,      52     south  M5, M7  42.4-73.0     1.0 ns input delay on hclk
hwrite, hwdata, hready
ahb_hreadyout, hresp, hrdata         34     south  M5, M7  90.0-101.9    1.0 ns output delay on hclk
hresetn                              1      south  M5      74.7          asynchronous, one hclk period
hclk, core_clk                       2      south  M7, M5  81.5, 88.3    clocks
test_mode                            1      south  M5      103.6         static in each mode
scan_en                              1      south  M7      107.0         held at 0, timed in shift
scan_in, scan_out                    32     south  M5, M7  3.4-164.8     a fifth of the chain's clock period
===================================  =====  =====  ======  ============  =======================================

The constraints take every input as driven by BUFx4_ASAP7_75t_R and every
output as loaded with 5 fF, unless the table says otherwise. The scan budget
in func is 177.8 ps on the core_clk chains and 500 ps on the two hclk chains.
In shift mode the functional ports keep their functional budgets, and the
scan ports get 2.0 ns. The resets are bounded to one period of their clock
with the clock latency ignored, and have no hold check, because they are
synchronized inside the block.

scan_en is held at 0 in func. In shift it has one budget on core_clk, a
maximum input delay of 2.0 ns (a fifth of the 10 ns period) and a minimum of
0 ps, counted from core_clk's mean arrival. Both clocks run in phase at 10
ns in shift, so the same budget times the hclk registers too, and the
tester's single scan_en edge is checked against the registers of both
clocks. No second budget is given from hclk's own mean arrival, which lies
58.3 ps earlier at SS on the shorter tree in the release 1.7 run, because
the timer would also check that budget against the core_clk registers.
Through its buffer tree scan_en reaches the SE pin of every scan flop on the
chains and the test enable (SE) of every clock gate, 74 gates on core_clk
and 24 on hclk, and no other pin.

Port delays count from the mean arrival of the clock at the block's
registers, not from the clock port. The sign-off holds the clock arrival at
every register on a port path within 5% of the clock's period of that mean
(44.4 ps on core_clk and 125 ps on hclk in func). In shift, where scan_en
makes every scan flop a port register, it holds them within 0.5 ns, and the
report key port_skew_ns takes the worse of the two modes. In the release 1.7
run the mean at SS on the base layout is 228.5 ps on core_clk and 170.2 ps
on hclk, and the port registers of func lie within 8.5 ps and 5.1 ps of it
(8.4 ps and 5.1 ps on the ECO, which leaves the clock tree as it is), and
those of shift within 26.0 ps on core_clk. The flow's
final report of the development build (final_arrivals.rpt), whose timer
reads the clock arrivals later than the sign-off's, gives a mean at SS of
248.7 ps on core_clk and 186.0 ps on hclk on the base layout, with the port
registers within 9.3 ps and 7.7 ps of it. At the top, a port delay of the
block's budget therefore starts at the clock port plus the block's mean
insertion delay, which lies between the early and late clock tree delays of
section 2.5.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other. Both are propagated
through the block's own trees, whose slew is held to 80 ps at the slow
corner.

==========  ==================  ================  ===============  ==============
clock       func period         shift period      uncertainty      crossings
==========  ==================  ================  ===============  ==============
core_clk    888.889 ps          10 ns             27 ps setup,     synchronizers
            (1.125 GHz)                           8 ps hold        and handshakes
hclk        2.5 ns (400 MHz)    10 ns             75 ps setup,     inside
                                                  8 ps hold
==========  ==================  ================  ===============  ==============

The crossings between them lie inside the block and are described in the
Capers-CDR specification, section 7.3.

4.2 Resets
----------

core_rst_n and hresetn are active low and asynchronous, and each passes a
two-stage synchronizer of its own clock. Their minimum lengths and the cycle
at which each takes effect are given in the Capers-CDR specification, section
7.2, and the integration notes, section 2. Both clocks must run while either
reset is asserted.

4.3 Modes
---------

The block has two modes, set at the test ports as below.

=====  ============  =========  =========================================  ==========================
mode   scan_en       test_mode  clocks                                     constraints
=====  ============  =========  =========================================  ==========================
func   0             0          core_clk 1.125 GHz, hclk 400 MHz           capers_cdr_func.sdc
shift  1, and 0 for  1          both at 100 MHz, reset synchronizers       capers_cdr_shift.sdc
       capture                  bypassed, macro enables low
=====  ============  =========  =========================================  ==========================

The shift mode covers the capture cycle too. The tester lowers scan_en
between the last shift edge and the capture edge and raises it after
capture, so scan_en is not held in this mode. Its paths to the SE pins and
to the clock gates' test enables are timed against both clocks with the
budget of section 3. While scan_en is 1 every scan flop takes SI and every
clock gate is open, and while it is 0 the flops take D and the gates follow
their enables.

4.4 Scan chains
---------------

Every functional flop is a scan flop, stitched by location into 16 chains of
at most 600 flops (flow settings scan_chains and scan_max_length), each in one
clock domain, with the synchronizer flops left off. Chain i runs from
scan_in[i] to scan_out[i]. The scan flops (SDFH) drive only QN, so a chain
with an odd count of inversions delivers at scan_out the complement of the
bit shifted in at scan_in. The chains of the handed-off layout of the
development build are listed below, from scripts/scan_chains.py on the
hand-off netlist (capers_cdr_scan_chains.rpt), which agrees with the
stitching report of the layout.

=====  ========  =====  =======
chain  clock     flops  inverts
=====  ========  =====  =======
0      core_clk  532    no
1      core_clk  533    yes
2      core_clk  533    yes
3      core_clk  533    yes
4      core_clk  532    no
5      hclk      458    no
6      core_clk  533    yes
7      core_clk  533    yes
8      core_clk  533    yes
9      core_clk  533    yes
10     core_clk  532    no
11     core_clk  533    yes
12     hclk      459    yes
13     core_clk  533    yes
14     core_clk  533    yes
15     core_clk  533    yes
=====  ========  =====  =======

The 16 chains hold 8,376 flops.

4.5 Spare cells
---------------

Both grades carry groups of fixed spare cells in their base layers, so that
a later change of function can be made in metal only. Every group holds the
16 LVT cells below, two rows high, and its own tie nets. A cell is named
``spare_<region>_<NN>_<kind>`` after its group and kind, and the tie nets
``spare_<region>_<NN>_one`` and ``spare_<region>_<NN>_zero``.

=============================  =====  ===========================================
cells                          count  inputs
=============================  =====  ===========================================
SDFHx1 (the scan swap's flop)  1      D, SE, SI and CLK on the zero net
NAND2x1, NAND3x1, OAI22x1      4      on the one net
NOR2x1, NOR3x1, AOI22x1        4      on the zero net
XOR2x1, XNOR2x1                2      on the zero net
INVx1, BUFx4f                  3      on the zero net
TIEHIx1, TIELOx1               2      drive the one and the zero net
=============================  =====  ===========================================

Every output but those of the tie cells is left open. The spares are placed
before global placement with the status FIRM, which DEF writes as FIXED,
and are kept from repair, so the placer, the clock tree and repair work
around them. They are on no scan chain and are left out of the leakage ECO,
because a Vt swap would change a base layer. A spare is an LVT cell in both
layouts of a grade. The timer does not carry the constant of a tie cell, so
the constraints hold the spare flops' CLK pins at 0 by case analysis.

The groups lie on a grid in each floorplan region, denser where control
logic lives, and one group sits in each bank channel of the macro band. The
table below gives the groups and the densities that the project's layout
check (``make own_layout``) reported on the base layouts in the release 1.7
run. The leakage ECO changes no placement. Densities count spares with the
function cells, and the spare share is the spares' part of the region's free
area.

==========  ========  ======  =====  ======  ==============  ===================
region      pitch     groups  cells  share   capers_cdr      capers_cdr_fast
==========  ========  ======  =====  ======  ==============  ===================
control     12 um     10      160    2.08%   52.6%           55.1%
tone_loops  12 um     12      192    2.21%   53.1%           59.4%
lanes       25 um     12      192    0.48%   64.5%           64.7%
front_end   25 um     9       144    0.60%   59.7%           62.4%
macro_band  channel   3       48     0.33%   56.8%           61.7%
==========  ========  ======  =====  ======  ==============  ===================

The 46 groups hold 736 spares of 90.5 um2, counted apart from the function
cells. The same check counted 54,676 function cells (8,146.4 um2) in
capers_cdr and 58,141 (8,522.5 um2) in capers_cdr_fast, so the spares are
1.33% and 1.25% of the cells. With spares, the cells fill 58.2% and 60.8%
of the area left free of the keep-out and the macros. Every region stays
under the specification's 65%, the lanes region of the fast grade with the
least margin.

Every spare item of the check passed on both base layouts: groups by region and
their mix against the flow settings, master and Vt, status, region, the
place of every spare against the spare stage's listing (3_spares.txt), the
644 open outputs, and the 92 tie nets, each driven by its own tie cell with
every spare input on it. That includes the CLK pin of each of the 46 spare
flops, which is tied low with SI and SE.

The pictures below are generated by scripts/spares_picture.py
(``make spares_picture``). They show every group framed in its region's
colour over the function cells. They were drawn from the final DEFs of
release 1.3 and were not drawn again for release 1.7, so the function cells
around the groups are those of the earlier layouts.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - capers_cdr
     - capers_cdr_fast
   * - .. image:: img/capers_cdr_spares.png
          :width: 100%
     - .. image:: img/capers_cdr_fast_spares.png
          :width: 100%

5 Supply pins and IR drop
=========================

The block has one supply, VDD and VSS. M8 and M9 carry power only, and their
straps are the block's supply pins, to which the top connects its grid.

======  =====  ==========  ======  ======  ======
net     layer  direction   width   pitch   shapes
======  =====  ==========  ======  ======  ======
VDD     M9     vertical    1.6 um  5.4 um  31
VDD     M8     horizontal  1.6 um  5.4 um  52
VSS     M9     vertical    1.6 um  5.4 um  31
VSS     M8     horizontal  1.6 um  5.4 um  54
======  =====  ==========  ======  ======  ======

The M9 straps run 9 nm past the north and south die edges, as the rails
along those edges do. Their pin shapes are clipped to the die, and the
obstructions on M9 cover the overhang. The straps stop 1 um short of the
keep-out. Inside the block, the grid adds a strap of the missing net at row
ends where a macro halo cuts one strap of an M5 pair (run record "VSS drop
at the register files' short rows"). The supply pins are not changed by it.

The static drop of the block is judged against the specification's 3% per
rail, fed over the block's M9 pins. The drops of the top's grid and of the
block add, and the top's share of the die's limit is set with this figure.

The sign-off's IR check in the release 1.7 run gives the drops below on the
base layout, at the workload power of section 8. The ECO's drops are the
same to 0.01%.

======  ==========  ===========  ==========================================
net     drop        of 0.7 V     worst point
======  ==========  ===========  ==========================================
VDD     5.92 mV     0.85%        clock buffer of u_accum_c.u_bank1, at
                                 (122.5, 104.0) um
VSS     6.16 mV     0.88%        clock buffer of u_accum_c.u_bank1, at
                                 (122.5, 103.7) um
======  ==========  ===========  ==========================================

6 Keep-out
==========

The northeast corner, derived in the Capers-CDR specification, section 9.1,
is kept free of cells, pins, wires and straps on every layer. In the abstract
it is the rectangle below, in um.

==========  =========  =========  ==========
x from      x to       y from     y to
==========  =========  =========  ==========
135.864     169.830    79.380     106.110
==========  =========  =========  ==========

The abstract has no obstruction and no pin shape in it on any layer. The
obstructions, as the layout tool writes them, reach 23 nm past the north and
south die edges. The keep-out is cut out of them past the north and east
edges too, so that the top can bring the monitor's analog wires in across
either edge.

7 Vt mix
========

The Vt mix is counted over the standard cells with a logic function, by the
leakage ECO's report and by the project's own check (``make own_vt_mix``).
The specification allows at most 35% SLVT throughout and asks for at least
30% RVT after the leakage ECO.

The ECO's report in the development build (reports/leak.rpt of
build/capers_cdr_leak) gives the mixes below over 54,676 function cells.
The spares are LVT in both layouts and are not counted. The own check
counts them with the function cells (55,412 cells). In the release 1.7 run
it gave SLVT 3.3%, LVT 16.0% and RVT 80.7% on
build/capers_cdr_leak/final.def, which passes both limits, and SLVT 6.2%,
LVT 30.4% and RVT 63.5% on the base layout.

==========  ==========  ==========  ==========
layout      SLVT        LVT         RVT
==========  ==========  ==========  ==========
ECO         3.3%        14.9%       81.8%
base        6.2%        29.4%       64.3%
==========  ==========  ==========  ==========

The ECO swapped 10,496 cells one or two Vt steps up by slack, with the clock
tree's cells left as they were (run record "Leakage ECO on the routed
base"). It kept the fan-in cones of the 66 endpoints that revision B
lengthens (u_cdc.events_q[3], u_regs.ahb_hrdata[0] and the 64 bits of
u_timing_loop.error_ki_s2 and error_kp_s2) at their base Vt. The least
setup slack among them after the ECO is +146.6 ps at SS
(u_timing_loop.error_kp_s2[0]), against the 60 ps that they must keep. In
the report, the setup WNS at SS falls from +45.5 ps to +9.5 ps and the hold
WNS at FF from +9.9 ps to +9.5 ps. The report gives the leakage below, macros
included.

==========  ==========  ==========
corner      base        ECO
==========  ==========  ==========
SS          1.330 mW    1.210 mW
TT          0.957 mW    0.939 mW
==========  ==========  ==========

8 Power
=======

The IR analysis adds an SRAM power to each macro's own workload power, as
below (macro_mw of the Capers-CDR sign-off limits).

==================  =====  ==========  ======
macro               count  each        total
==================  =====  ==========  ======
fakeregfile_64x64   6      3 mW        18 mW
fakeram7_64x256     1      5 mW        5 mW
==================  =====  ==========  ======

These figures, and the workload power that rests on them, are estimates,
because the macros are abstract views of the kit with typical timing only
and no layout.

The sign-off's power check in the release 1.7 run gives the base layout a
workload power of 77.56 mW at the typical corner, of which 63.33 mW is the
macros' own views, and a leakage of 0.966 mW at TT. The ECO's sign-off gives
77.43 mW and 0.945 mW of leakage at TT. The bench runs core_clk at 888 ps
for this workload, against the 888.889 ps signed off.

9 Speed grade capers_cdr_fast
=============================

The fast grade is the same frozen RTL, with LANES = 5, closed at core_clk
800 ps at the slow corner. It keeps the released grade's footprint, clock
uncertainties and modes, and every port budget but that of the scan ports in
func. Its hand-off is the same set of views as in section 2.1, built and
checked by the same rules, and the top uses its models as in section 2.5.3.
Every figure of this section comes from the development build
(build/handoff/capers_cdr_fast) or from the release 1.7 run, as named with
it.

9.1 Footprint and checks
------------------------

The fast grade's LEF equals the released one (handoff/capers_cdr.lef) byte
for byte, in both revisions. The project's footprint check compares the two
in outline, pins and obstructions::

    python3 scripts/lef_footprint.py --lef build/handoff/capers_cdr_fast/capers_cdr.lef \
        --reference handoff/capers_cdr.lef --macro capers_cdr

In the release 1.7 run, as an own check of the fast grade's base layout, it
printed "PASS, build/handoff/capers_cdr_fast/capers_cdr.lef has the outline,
241 pins and keep-out on 23 layers of handoff/capers_cdr.lef", and it refused
a copy with phase_valid moved by one M4 track. The two committed LEFs are
equal byte for byte, and the development build rebuilt both of them byte for
byte. The items below are therefore the same in both grades.

======================  ================================================  =======
item                    value in both grades                              section
======================  ================================================  =======
outline                 169.830 x 106.110 um                              1
signal pins             239, with the edges, layers and places of         3
                        section 3
supply pins             VDD and VSS straps on M8 and M9                   5
keep-out                x 135.864 to 169.830 um, y 79.380 to 106.110 um   6
obstructions            23 layers, none in the keep-out                   6
port budgets            bin 400 ps, phase 445 ps, ahb 1.0 ns, scan on     3
                        hclk 500 ps, shift 2.0 ns
clocks                  hclk 2.5 ns, both clocks 10 ns in shift, the      4.1
                        uncertainties of section 4.1
corners                 SS, TT and FF as in section 2.3                   2.3
======================  ================================================  =======

The routed layouts of the two grades are shown below as ``make views`` and
``make GRADE=capers_cdr_fast views`` draw them from the base layouts, which
the leakage ECO changes only in cell Vt. The pictures were drawn from the
development build of commit 999f563, before the shift-mode hold repair was
narrowed to the ends that miss, so they hold a few hundred more hold
buffers than the release 1.7 layouts and were not drawn again.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - capers_cdr, release 1.7
     - capers_cdr_fast, release 1.7
   * - .. image:: img/capers_cdr_routed.png
          :width: 100%
     - .. image:: img/capers_cdr_fast_routed.png
          :width: 100%

Every check of ``make GRADE=capers_cdr_fast handoff`` passed on the
development build. Its reports (build/handoff/capers_cdr_fast/work) give the
results below.

==========  ==============================================================
report      result
==========  ==============================================================
lef         239 signal pins and VDD, VSS as placed, inside the die and
            outside the keep-out, obstructions on 23 layers, none in the
            keep-out
netlist     241,698 instances with physical cells and 58,908 without,
            ports equal
liberty     the LEF's 239 signal pins and 2 supply pins in every model,
            clock-to-output falling from SS to TT to FF, setup and hold
            arcs on the 16 scan_in pins and on scan_en in every shift
            model
sdc_func    OpenSTA reads the written file back with every port within
            0.01 ps. The layout tool constrains the same ports, with slacks
            up to 21.528 ps from those on the mode's files (11.767 ps in the
            released grade).
sdc_shift   The same, with slacks up to 21.528 ps from those on the mode's
            files in the layout tool (11.767 ps in the released grade).
==========  ==============================================================

In the release 1.7 run the own check found the hand-off SPEF (63,062 nets)
equal to the parasitics of the ECO's sign-off run (section 9.5) at SS, TT
and FF.

9.2 Differences
---------------

The fast grade differs from the released one in the items below. Its
written constraints differ from the released ones only in the core_clk
period and the bounds set to it, the scan ports' budgets in func, and the
registers given as the reference for the mean clock arrival.

=========================  ============================  ============================
item                       capers_cdr (released)         capers_cdr_fast
=========================  ============================  ============================
core_clk period, func      888.889 ps (1.125 GHz)        800 ps (1.25 GHz)
core_rst_n bound, func     888.889 ps                    800 ps
core_clk crossing bounds   888.889 ps                    800 ps
scan budget, func          177.8 ps on the core_clk      160 ps on the core_clk
                           chains                        chains
macro power for IR         3 mW per fakeregfile_64x64,   3.34 mW per
                           5 mW for fakeram7_64x256      fakeregfile_64x64, 5.56 mW
                                                         for fakeram7_64x256
macro power for IR, total  18 + 5 = 23 mW                20.04 + 5.56 = 25.60 mW
placed cells               54,676 and 736 spares         58,141 and 736 spares
design description         design.json                   design_fast.json
sign-off configurations    signoff/capers_cdr.toml,      signoff/capers_cdr_fast.toml,
                           signoff/capers_cdr_leak.toml  signoff/capers_cdr_fast_leak.toml
=========================  ============================  ============================

The macro power estimates are those of section 8 scaled with the clock, and
they stay estimates for the same reason.

The chains are stitched by location, so the flops of a chain and their
order differ between the grades. Every chain of the fast grade has the
clock, length and inversion of section 4.4, and the 16 chains hold 8,376
flops (capers_cdr_scan_chains.rpt of the fast grade's development build).
The top's test patterns must follow the fast grade's own chain report.

9.3 Timing models
-----------------

The fast grade's models are read as in section 2.5, at an ideal clock edge,
with inputs switching in 0 ps and outputs loaded with 5 fF. The figures come
from liberty.rpt and liberty_shift.rpt of the fast grade's development
build, and the minimum
periods and early times from the models' own groups at the same point. The
released grade's figures are those of section 2.5. Each figure is the worst
pin of its group, which is the largest clock-to-output, setup or hold and
the lowest early time.

The functional models compare as below, in ps.

=============================  ========  ========  ========  ========
figure                         grade     SS        TT        FF
=============================  ========  ========  ========  ========
phase_* clock-to-output        released  524.8     358.8     265.5
\                              fast      459.2     317.4     238.4
ahb_* clock-to-output          released  448.3     304.7     223.4
\                              fast      437.4     299.9     222.5
scan_out clock-to-output       released  617.3     422.8     313.8
\                              fast      529.9     372.0     283.2
bin_* setup                    released  5.9       -4.8      -15.0
\                              fast      19.4      2.9       -11.0
bin_* hold                     released  128.3     103.3     86.5
\                              fast      125.1     101.3     85.5
ahb_* setup                    released  609.7     399.9     283.8
\                              fast      601.2     392.7     279.2
core_clk tree, early           released  182.2     134.1     106.6
\                              fast      177.0     131.7     106.2
core_clk tree, late            released  237.2     171.8     135.5
\                              fast      251.3     180.4     141.4
hclk tree, early               released  141.3     104.5     83.5
\                              fast      144.5     106.8     85.2
hclk tree, late                released  170.4     123.7     98.4
\                              fast      169.5     125.7     101.7
core_clk minimum period        released  879.4     622.0     489.7
\                              fast      790.2     562.7     440.2
hclk minimum period            released  1193.1    820.1     609.4
\                              fast      1261.3    869.1     646.8
=============================  ========  ========  ========  ========

The worst phase_* output is phase_x[5] in the released grade and
phase_y[12] in the fast grade (phase_x[12] at FF), and the worst bin_*
setup is that of bin_valid in both. At 800 ps the phase_* budget leaves
89 ps less after the 445 ps output delay, and the worst phase_*
clock-to-output at SS is 65.6 ps shorter in the fast grade. The worst bin_*
setup at SS grows by 13.5 ps. In the functional models the resets' setup
arcs at SS are -90.2 ps (core_rst_n) and -79.6 ps (hresetn), against
-59.3 ps and -84.4 ps in the released grade.

The shift models compare as below, in ps. Their clock trees and
clock-to-output arcs are those of the functional models.

=============================  ========  ========  ========  ========
figure                         grade     SS        TT        FF
=============================  ========  ========  ========  ========
scan_in setup                  released  28.1      4.9       -6.4
\                              fast      10.2      -7.5      -15.6
scan_in hold                   released  128.0     100.4     86.3
\                              fast      127.0     99.0      84.0
scan_en setup                  released  885.8     583.6     423.2
\                              fast      899.6     606.9     443.1
scan_en hold                   released  114.4     92.6      83.8
\                              fast      129.4     103.1     84.6
scan_out early time            released  321.9     223.9     169.1
\                              fast      330.5     231.1     173.6
core_rst_n setup               released  494.6     321.7     225.3
\                              fast      524.3     336.1     237.2
hresetn setup                  released  829.2     536.9     375.7
\                              fast      987.8     642.2     452.8
core_clk minimum period        released  879.4     622.0     489.7
\                              fast      790.2     562.7     440.2
hclk minimum period            released  1193.1    820.1     609.4
\                              fast      1229.0    846.7     631.3
=============================  ========  ========  ========  ========

The hold at scan_in stays the binding figure at the top in shift. The top
must hold each scan_in bit for up to 127.0 ps at SS and 84.0 ps at FF after
the clock edge at the block's clock port, plus its own hold uncertainty.
The layout tool's timing of the shift constraints at SS
(sdc_shift.layout_reference of the fast grade's development build) gives
the scan ports setup slacks of 7,603 to 7,798 ps and hold slacks of 48.4 to
75.1 ps at scan_in and 92.2 to 227.5 ps at scan_out, and scan_en 6,797 ps
of setup and 46.0 ps of hold. OpenSTA on the fast grade's netlist in shift
(sdc_shift.reference) times every scan port, as it does in the released
grade.

9.4 Vt mix and leakage
----------------------

The fast grade's leakage ECO report in the development build
(reports/leak.rpt of build/capers_cdr_fast_leak) gives the figures below
over 58,141 function cells. The ECO swapped 12,760 cells by slack, and the
macros' leakage is unchanged. It kept the cones of the same 66 endpoints as
in the released grade (section 7), the least of them at +107.1 ps at SS
(u_timing_loop.error_ki_s2[7]).

=========================  ==============  ==============
figure                     base            ECO
=========================  ==============  ==============
SLVT / LVT / RVT           8.4 / 36.0 /    4.7 / 19.9 /
                           55.6 %          75.4 %
leakage SS                 1.470 mW        1.310 mW
leakage TT                 0.977 mW        0.955 mW
setup WNS, SS              +52.3 ps        +9.8 ps
hold WNS, FF               +9.8 ps         +9.7 ps
=========================  ==============  ==============

A failing path whose port point names the top cell has no instance to swap,
so the ECO skips that point.

The project's own Vt-mix check counts the spares with the function cells
and gives SLVT 4.6%, LVT 20.9% and RVT 74.5% over 58,877 cells of
build/capers_cdr_fast_leak/final.def in the release 1.7 run, which passes
both limits of section 7 (8.3%, 36.8% and 54.9% on the base layout). After
the ECO the fast grade leaks 0.100 mW more at SS than the released grade
(1.310 against 1.210 mW), with 3,465 more function cells.

9.5 Sign-off runs, power and IR drop
------------------------------------

The fast grade's base (capers_cdr_fast, 30 checks passed) and ECO
(capers_cdr_fast_leak, 31 passed) gave SIGNOFF PASS at 800 ps in the
release 1.7 run of commit 239df76. The bench, coverage, mutants and
gate-level runs passed at 800 ps, as did every layout, equivalence, timing,
power, drop, DRC, LVS and rebuilt check. The ECO's frozen check counted
12,760 cells resized and found no change in logic, placement, clock tree,
pins, outline or any layer.

The IR analysis adds the macro power of section 9.2 to each macro's own
workload power, as in section 8, so these figures are estimates for the
same reason. The workload is the bench's workload run with the fast grade's
design description. The bench runs core_clk at 0.8 ns, which the sign-off's
power check reads and passes against the 0.8 ns signed off.

The table gives the report keys power_mw, macro_power_mw, leakage_power_mw
and ir_drop_pct, the drop of each rail and the slack items of the two runs,
beside those of the released grade's base layout (sections 3, 5 and 8).
Port registers is the largest offset of a port register's clock arrival
from the mean at SS in func, against 44.4 ps in the released grade and
40 ps in the fast one (section 3).

=========================  ===============  ===============  ===============
figure                     released, base   fast, base       fast, ECO
=========================  ===============  ===============  ===============
workload power, TT         77.56 mW         86.68 mW         86.50 mW
of it the macros' views    63.33 mW         70.27 mW         70.27 mW
leakage, TT                0.966 mW         0.990 mW         0.963 mW
static drop, VDD           0.85% (5.92 mV)  0.99% (6.93 mV)  0.99% (6.93 mV)
static drop, VSS           0.88% (6.16 mV)  1.09% (7.65 mV)  1.09% (7.63 mV)
setup, func, SS            +47.5 ps         +52.4 ps         +9.8 ps
output setup, func, SS     +130.6 ps        +123.6 ps        +46.0 ps
hold, func, FF             +9.9 ps          +9.8 ps          +9.7 ps
port registers, core_clk   8.5 ps           19.6 ps          19.6 ps
verdict                    SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
=========================  ===============  ===============  ===============

The workload lasts 4,220 ns at 800 ps against 4,684 ns at 888.9 ps, and its
energy on the base layouts is about the same (365.8 nJ against 363.3 nJ),
so the power rises about as the clock does. The worst point of both rails in
both fast runs is the clock buffer of u_accum_x.u_bank0, at (35.5, 104.0) um
on VDD and (35.5, 104.2) um on VSS. Both rails stay under the
specification's 3%.

9.6 Not run or read
-------------------

The fast grade's GDS was not read, and its netlists only through the
hand-off checks. The arcs of its models of both revisions were compared with
flat timing of the development build's layouts (section 2.5), not of the
release run's, which the digests hold equal to them.

10 Open items
=============

The limits of the views are stated in their sections, and the macros' power
is the specification's estimate (section 8).

The comparison of the models' arcs with flat timing (section 2.5) fails on
both derivatives, whose setup arcs of a few AHB write data inputs lie up to
0.453 ps above flat timing, over the 0.25 ps tolerance. The cause was not
found. The comparison passed on both grades in both revisions. It ran on
the development build and is not part of the release run.

Every sign-off run, own check, hand-off check and ECO check of the release
1.7 run passed (section 1).

11 Revision B
=============

Revision B is a metal-only respin of both grades. It keeps the base layers
of each grade's release 1.7 leakage ECO layout and changes the function in
two points, which the table below gives. The behaviour is specified in
the Capers-CDR specification, section 2.7, and the Capers-CDR interface,
section 2.

============  ===========================  ==================================================
point         revision A                   revision B
============  ===========================  ==================================================
REVISION      no register, 0x064 reads 0   reads 1 (field METAL, bits 3:0)
clamp of e    sets no event                sets ERRORS.LOOP_SAT when enabled_s3 and
                                           TIMING_EN are set
============  ===========================  ==================================================

``make metal`` builds each grade's revision B layout (build/GRADE_revb) from
its leakage ECO layout (build/GRADE_leak), and ``make handoff_revb`` its
views (build/handoff/GRADE_revb). The stage first holds the start's base
layers and instances to the committed start digest (eco/digest), which was
written again from the development build's leakage ECO layouts for release
1.7, and the result to the same digest. It then wires free spares of
section 4.5 into the two points and routes only the nets that it touches,
keeping the wire of every net that only gains pins. The figures of the ECO
itself come from the development build of 3fc2f7a, and those of the
sign-off runs and checks from the release 1.7 run (section 1).

11.1 Spares and joins
---------------------

The ECO report (reports/metal.rpt of build/GRADE_revb) of the development
build gives the spares below. Each gate takes the nearest free spare of its
kind, and no cell is added, removed, moved or resized.

=================  ====================================  ====================================
item               capers_cdr                            capers_cdr_fast
=================  ====================================  ====================================
clamp of e         7 spares: XOR2, XNOR2, INV, NAND2     the same 7 spares
                   of spare_lanes_04, NOR2, INV, AOI22
                   of spare_lanes_00
clamp join         OA211 B pin ahead of events_q[3]      OA211 B pin ahead of events_q[3]
REVISION decode    6 spares: INV, NAND2, NOR2 of         6 spares: NAND2 of
                   spare_control_05, NAND2, NOR2, INV    spare_control_06, NOR2, NAND2 of
                   of spare_control_06                   spare_control_07, NAND2, INV,
                                                         NAND2 of spare_lanes_01
REVISION join      AO32 B2 pin ahead of                  D pin of ahb_hrdata[0], as one more
                   ahb_hrdata[0]                         load product
spares used        13 of 736                             13 of 736
nets rerouted      31 (section 11.4)                     33 (section 11.4)
longest new net    22.1 um, the saturation term, mostly  23.4 um, a decode AND of the
                   on M5                                 address, on M2 to M6
=================  ====================================  ====================================

The pictures below are generated by scripts/eco_picture.py (``make
eco_picture``) from the revision B layouts of the development build of
commit 999f563, classed against the leakage ECO layouts of the same build,
before the shift-mode hold repair was narrowed, and were not drawn again
for the release 1.7 layouts. They show the
spares used, the new nets, the existing nets that gained pins and the join
points, and the zoomed view names the longer new nets.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - capers_cdr, revision B
     - capers_cdr_fast, revision B
   * - .. image:: img/capers_cdr_revb_eco.png
          :width: 100%
     - .. image:: img/capers_cdr_fast_revb_eco.png
          :width: 100%
   * - .. image:: img/capers_cdr_revb_eco_zoom.png
          :width: 100%
     - .. image:: img/capers_cdr_fast_revb_eco_zoom.png
          :width: 100%

11.2 Masks
----------

The mask list (capers_cdr_masks.rpt of the hand-off) compares the layer
digests of the start and the result. It lists the layers below as changed,
and every other layer, M1, the cell layers, M8, M9 and their cuts included,
as unchanged. M1 takes only new V1 enclosures inside existing pin shapes,
so its merged shapes are unchanged.

================  ==============  ==============  =====
grade             metal           cut             masks
================  ==============  ==============  =====
capers_cdr        M2 to M6        V1 to V5        10
capers_cdr_fast   M2 to M7        V1 to V6        12
================  ==============  ==============  =====

In the released grade M6 and V5 carry two nets, a decode AND
(revb_revision_and_1_0) and the existing decode term of address bits 6 and
7, which gains pins. In the fast grade M7 and V6 carry the saturation term
(revb_clamp_saturated) alone, and M6 and V5 six nets.

11.3 Views
----------

Revision B's views are those of section 2.1, built by the same rules into
build/handoff/GRADE_revb, with the mask list added. The table gives what
each is held to.

==========================  ==============================================================
view                        revision B
==========================  ==============================================================
capers_cdr.gds              the ECO's final.gds, not committed
capers_cdr.lef              equal to revision A's committed LEF byte for byte
                            (section 11.5), so handoff/capers_cdr.lef and
                            handoff/capers_cdr_fast/capers_cdr.lef stand for both
                            revisions
capers_cdr_phys.v           final netlist with fillers, taps and decaps, not committed
capers_cdr.v                final netlist without physical cells, not committed
capers_cdr_func.sdc         constraints of func, not committed
capers_cdr_shift.sdc        constraints of scan shift, not committed
capers_cdr_CORNER.spef      parasitics at SS, TT and FF, not committed
six timing models           committed in handoff/revb and handoff/capers_cdr_fast/revb,
                            equal to the built ones (section 11.5)
capers_cdr_scan_chains.rpt  scan chains, those of revision A
capers_cdr_masks.rpt        mask list of section 11.2
==========================  ==============================================================

The scan chains and the clock tree are those of revision A. In the release
1.7 run the own scan shift check of each revision B layout traced every
chain with the flops of the leakage ECO layout in the same order, and the
frozen check found no change in the clock tree, the pins, the outline or the
base layers. The integration notes, section 6, compare the timing models of
the two revisions.

11.4 Sign-off runs
------------------

Each revision B configuration (signoff/capers_cdr_revb.toml and
signoff/capers_cdr_fast_revb.toml) signs off the layout under the limits of
its grade, with revision B's RTL, bench and cases, and adds the frozen check
against the grade's leakage ECO layout. Both gave SIGNOFF PASS with 31
checks passed in the release 1.7 run of commit 239df76. The table gives the
report keys
setup_slack_func_SS_ns, hold_slack_func_FF_ns, power_mw (the workload at
TT), the drop of each rail from the IR check, the port skew item of func at
SS on core_clk (the largest offset of a port register's clock arrival from
the mean, section 3), clock_skew_ns, placed_cells (function cells and the
736 spares) and nets_rerouted of the frozen check, beside those of the
leakage ECO configurations.

=====================  ===============  ===============  ===============  ===============
figure                 capers_cdr       capers_cdr       capers_cdr_fast  capers_cdr_fast
                       leakage ECO      revision B       leakage ECO      revision B
=====================  ===============  ===============  ===============  ===============
setup, func, SS        +9.5 ps          +9.5 ps          +9.8 ps          +9.8 ps
hold, func, FF         +9.5 ps          +9.5 ps          +9.7 ps          +9.7 ps
workload power, TT     77.43 mW         77.43 mW         86.50 mW         86.50 mW
static drop, VDD       0.85% (5.92 mV)  0.85% (5.92 mV)  0.99% (6.93 mV)  0.99% (6.93 mV)
static drop, VSS       0.88% (6.16 mV)  0.88% (6.16 mV)  1.09% (7.63 mV)  1.09% (7.63 mV)
port skew, core_clk    8.4 ps           8.4 ps           19.6 ps          19.6 ps
clock skew             33.7 ps          33.7 ps          43.9 ps          43.9 ps
cells                  55,412           55,412           58,877           58,877
nets rerouted          0                31               0                33
verdict                SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
=====================  ===============  ===============  ===============  ===============

11.5 Checks of the ECO
----------------------

Besides the sign-off command, ``make signoff`` makes the checks below on
each grade's revision B layout, and each check must refuse its bad input (a
netlist without the change, a start with one cell moved, a LEF with one pin
moved by 1 nm, damaged copies of the views and layer digests, and a planted
M3 spacing fault). They run after all the sign-off runs. The table gives
what the release 1.7 run showed, and every check refused its bad input.

==================================  ===============================  ===============================
check                               capers_cdr                       capers_cdr_fast
==================================  ===============================  ===============================
equivalence with revision B's RTL   proved, 15 s                     proved, 15 s
leakage ECO netlist against it      refused (not equivalent)         refused (not equivalent)
base digest, start and result       equal to the committed one,      equal to the committed one,
                                    250,707 instances and 23 base    241,674 instances and 23 base
                                    layers                           layers
LEF against revision A              equal byte for byte              equal byte for byte
                                    (rebuilt check)                  (rebuilt check)
timing models, built and committed  equal, 6 of 6                    equal, 6 of 6
scan chains against the start       16 chains, 8,376 flops, each in  16 chains, 8,376 flops, each in
                                    the start's order                the start's order
DRC around the changed nets         no new marker of a judged rule,  no new marker of a judged rule,
                                    4 new stock markers              13 new stock markers
==================================  ===============================  ===============================

The start is the leakage ECO layout of the same grade. The ECO DRC (``make
metal_drc``) runs the flow's ASAP7 deck flat over the changed nets' boxes
plus 3 um, on the start and on the result. The sign-off's own DRC and LVS of
both revision B layouts passed in the release 1.7 run.

The arcs of revision B's models of both grades were compared with flat
timing of their routed layouts in the development build (section 2.5).

12 Compact derivative capers_cdr_compact
========================================

capers_cdr_compact is the released grade's function with revision B in its
RTL, in an outline of 160.704 x 100.440 um (16,141.1 um2) instead of
169.830 x 106.110 um (specification, section 13). It is handed off from its
leakage ECO, capers_cdr_compact_leak. Its views are built from
build/capers_cdr_compact_leak by ``make GRADE=capers_cdr_compact handoff``,
which the release run calls after rebuilding the derivative from
synthesis to GDS. Its LEF and timing models are committed in
handoff/capers_cdr_compact, and the sign-off's rebuilt check holds them
equal to the built ones. As in section 1, the figures of the layout and
views come from the development build of 3fc2f7a and those of the sign-off
runs and own checks from the release 1.7 run.

12.1 Views
----------

The derivative hands off the views of section 2.1 and two reports that the
released grade does not, under build/handoff/capers_cdr_compact.

==========================  ==============================================================
view                        contents
==========================  ==============================================================
capers_cdr.gds              the layout
capers_cdr.lef              outline, 239 signal pins, supply pins, obstructions, keep-out
capers_cdr.v                final netlist without physical cells
capers_cdr_phys.v           final netlist with fillers, taps and decaps
capers_cdr_func.sdc,        constraints of both modes, as in section 2.4
capers_cdr_shift.sdc
capers_cdr_ss/tt/ff.spef    parasitics at SS, TT and FF
capers_cdr_ss/tt/ff.lib,    timing models of func and shift, as in section 2.5
capers_cdr_shift_*.lib
capers_cdr_scan_chains.rpt  the 16 chains, 8,376 flops
capers_cdr_vt_mix.rpt       Vt mix of the handed-off layout
capers_cdr_sram_power.rpt   the SRAM power that the IR analysis adds to each macro
==========================  ==============================================================

The SRAM power figures are the estimates of section 8: 3.0 mW for each of
the six register files and 5.0 mW for the phasor memory, 23.0 mW in all.
The Vt mix report gives SLVT 3.3%, LVT 16.2% and RVT 80.5% of 55,019 cells.
Every check of ``make handoff`` passed on the development build and in the
release 1.7 run, and ``make handoff-bad`` refused every damaged copy of its
views there. The LEF's keep-out is
x 126.738 to 160.704 um and y 73.710 to 100.440 um, the released size.

The chains are stitched by location. In the compact, chain 5 is a core_clk
chain of 533 flops that inverts and chain 6 the hclk chain of 458 flops
without inversion, the other way round from the released grade. The hclk
chains are therefore 6 and 12, and the compact's models give scan_in[6] and
scan_out[6] their arcs on hclk. Every other chain has the clock, length and
inversion of section 4.4. The integration notes, section 7, list what
differs at the top, and section 2.5 compares the timing models with flat
timing.

12.2 Sign-off runs
------------------

Both configurations gave SIGNOFF PASS in the release 1.7 run of commit
239df76, capers_cdr_compact with 30 checks passed and capers_cdr_compact_leak
with 31, its frozen check included. ``signoff run --release`` was not run.
The table gives their report figures beside those of the released grade's
leakage ECO and revision B (section 11.4).

=====================  ===============  ===============  ===============  ===============
figure                 capers_cdr       capers_cdr       capers_cdr       capers_cdr
                       leakage ECO      revision B       _compact         _compact_leak
=====================  ===============  ===============  ===============  ===============
setup, func, SS        +9.5 ps          +9.5 ps          +48.8 ps         +9.6 ps
hold, func, FF         +9.5 ps          +9.5 ps          +9.8 ps          +9.8 ps
workload power, TT     77.43 mW         77.43 mW         77.93 mW         77.78 mW
leakage, TT            0.945 mW         0.945 mW         0.971 mW         0.948 mW
static drop, VDD       0.85% (5.92 mV)  0.85% (5.92 mV)  0.99% (6.95 mV)  0.99% (6.94 mV)
static drop, VSS       0.88% (6.16 mV)  0.88% (6.16 mV)  0.90% (6.31 mV)  0.90% (6.30 mV)
port skew, core_clk    8.4 ps           8.4 ps           10.0 ps          10.1 ps
clock skew             33.7 ps          33.7 ps          37.8 ps          37.8 ps
cells                  55,412           55,412           55,019           55,019
verdict                SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
=====================  ===============  ===============  ===============  ===============

The worst point of VDD is an AND3x1 (_061670_ at (48.2, 88.8) um) and that
of VSS a clock leaf buffer (clkbuf_leaf_3__009110_ at (67.6, 89.6) um),
not a macro clock buffer, because the compact places those at strap stacks.
The table gives the drop at each of them, from the own list
(scripts/buffer_drop.py) on the voltage files of each sign-off run.

================================  ==================  ==================
macro clock buffer                base, VDD/VSS       ECO, VDD/VSS
================================  ==================  ==================
clkbuf_u_accum_c_u_bank0_u_macro  4.33 / 4.18 mV      4.31 / 4.16 mV
clkbuf_u_accum_c_u_bank1_u_macro  3.96 / 4.34 mV      3.96 / 4.33 mV
clkbuf_u_accum_x_u_bank0_u_macro  3.47 / 3.28 mV      3.46 / 3.27 mV
clkbuf_u_accum_x_u_bank1_u_macro  3.66 / 3.93 mV      3.65 / 3.92 mV
clkbuf_u_accum_y_u_bank0_u_macro  3.19 / 4.52 mV      3.19 / 4.52 mV
clkbuf_u_accum_y_u_bank1_u_macro  2.76 / 3.41 mV      2.75 / 3.40 mV
clkbuf_u_search_u_phasor_u_macro  1.17 / 1.42 mV      1.17 / 1.42 mV
worst                             4.33 / 4.52 mV      4.31 / 4.52 mV
================================  ==================  ==================

In the released grade the worst point of both rails is the clock buffer of
u_accum_c.u_bank1, at 5.92 and 6.16 mV (section 5).

12.3 Own checks
---------------

The own checks of the released grade and the compact's footprint check run
on both compact layouts behind their sign-off runs. In the release 1.7 run
every one of them passed on both layouts and refused its bad input: the
scan shift through all 16 chains, the four-state run, clock slew (65.2 ps
worst at SS, 0 of 10,265 pins over 80 ps in any mode or corner), the Vt mix
(SLVT 6.6% on the base, SLVT 3.3% and RVT 80.5% after the ECO), the
parasitics (60,057 nets, the hand-off SPEF included), the layout check with
the compact's targets (all 40 checks, regions of 62.8% to 69.7% with
spares, 46 spare groups in their regions), the buffer drop list above and
the footprint check (outline as derived, keep-out, pin names, edges, order
and offsets, all 9 checks). The footprint check refused a keep-out of 0.2 W
by 0.25 H, a pin one track off its table place and two pins swapped.

12.4 Pictures
-------------

The pictures below are drawn by ``make GRADE=capers_cdr_compact views`` from
the development build of commit 999f563, before the shift-mode hold repair
was narrowed, and were not drawn again for the release 1.7 layouts: the
placement
by unit with the regions, the routed layout, the congestion of the first
global route and the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - placement by unit and regions
     - routed
   * - .. image:: img/capers_cdr_compact_placement.png
          :width: 100%
     - .. image:: img/capers_cdr_compact_routed.png
          :width: 100%
   * - global-route congestion
     - clock tree
   * - .. image:: img/capers_cdr_compact_congestion.png
          :width: 100%
     - .. image:: img/capers_cdr_compact_clock_tree.png
          :width: 100%

13 Low-power derivative capers_cdr_lp
=====================================

capers_cdr_lp is the compact derivative with a clock gate in front of each
of the 13 macro clock pins, so that a macro sees a clock edge only in a cycle
in which its port is read or written (specification, section 14). Its
function, footprint, pins, clocks, modes and port budgets are those of the
compact derivative, and it is handed off from its leakage ECO,
capers_cdr_lp_leak. Its views are built from build/capers_cdr_lp_leak by
``make GRADE=capers_cdr_lp handoff``, and its LEF and timing models are
committed in handoff/capers_cdr_lp.

As in section 1, the figures of the layout and views come from the
development build of 3fc2f7a and those of the sign-off runs and own checks
from the release 1.7 run. The committed views were written from the
development build by ``make GRADE=capers_cdr_lp handoff-commit``. The tree
stage chooses the taps of the macro clock branches in three passes, the
last with every tap in place, so that each macro clock pin ends within the
stage's 25 ps of the mean register arrival.

13.1 Views
----------

The derivative hands off the views of section 12.1, under
build/handoff/capers_cdr_lp. Every check of ``make handoff`` passed on the
development build, with the results below, and in the release 1.7 run,
where ``make handoff-bad`` also refused every bad copy of the views.

==========  ==============================================================
report      result
==========  ==============================================================
lef         239 signal pins and VDD, VSS as placed, inside the die and
            outside the keep-out (x 126.738 to 160.704 um, y 73.710 to
            100.440 um), obstructions on 23 layers, none in the keep-out
netlist     188,208 instances with physical cells and 55,303 without,
            ports equal
liberty     the LEF's 239 signal pins and 2 supply pins in every model,
            clock-to-output falling from SS to TT to FF, setup and hold
            arcs on the 16 scan_in pins and on scan_en in every shift
            model
sdc_func    OpenSTA reads the written file back with every port within
            0.01 ps. The layout tool constrains the same ports, with slacks
            up to 10.108 ps from those on the mode's files.
sdc_shift   The same, with slacks up to 9.278 ps in the layout tool.
==========  ==============================================================

On the development build the LEF equals the compact's committed LEF
(handoff/capers_cdr_compact) byte for byte, header included. ``make
lp_lef_equal`` holds it to that file below the comment header, and in the
release 1.7 run found all 2,171 lines equal and refused its bad copy. The
SRAM power report gives the estimates of section 8 (23.0 mW in all), and the
Vt mix report gives SLVT 3.7%, LVT 17.5% and RVT 78.8% of 55,271 cells. The
16 chains hold 8,376 flops, with the clocks, lengths and inversions of
section 4.4.

13.2 Sign-off runs
------------------

In the release 1.7 run capers_cdr_lp gave SIGNOFF PASS with 30 checks
passed and capers_cdr_lp_leak with 31. ``signoff run --release`` was not
run. The table gives their figures beside the compact derivative's from the
same run (section 12.2).

=====================  ===============  ===============  ===============  ===============
figure                 capers_cdr       capers_cdr       capers_cdr_lp    capers_cdr_lp
                       _compact         _compact_leak                     _leak
=====================  ===============  ===============  ===============  ===============
setup, func, SS        +48.8 ps         +9.6 ps          +38.9 ps         +9.9 ps
hold, func, FF         +9.8 ps          +9.8 ps          +8.9 ps          +8.9 ps
workload power, TT     77.93 mW         77.78 mW         56.92 mW         56.80 mW
leakage, TT            0.971 mW         0.948 mW         0.967 mW         0.948 mW
static drop, VDD       0.99% (6.95 mV)  0.99% (6.94 mV)  0.63% (4.43 mV)  0.63% (4.41 mV)
static drop, VSS       0.90% (6.31 mV)  0.90% (6.30 mV)  0.91% (6.38 mV)  0.91% (6.37 mV)
port skew, core_clk    10.0 ps          10.1 ps          17.0 ps          17.0 ps
clock skew             37.8 ps          37.8 ps          24.8 ps          24.9 ps
cells                  55,019           55,019           55,271           55,271
verdict                SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
=====================  ===============  ===============  ===============  ===============

The leakage ECO resized 9,604 cells and moved, added or removed none. The
clock-gating checks at the enables of the 13 gates, against each gate's own
clock pin, are given by the worst-path tables of a sign-off run (``make
worst-paths``), which were not made for release 1.7. The leakage ECO's
sign-off run gives a setup WNS at SS of +9.9 ps and a hold WNS at FF of
+8.9 ps over every timed endpoint.

The macro clock branches compare with the compact's as below, on the base
layouts of the development build. The offsets from the mean register
arrival at SS come from the flow's final report (final_arrivals.rpt), which
lists one clock pin of each macro, and the worst clock-path slew at SS from
the flow's final slew report. The macro clock pin slews come from the own
clock-slew check of the release 1.7 run on each base layout, which reads
every mode and corner. The derivative's pins are worst on
u_accum_y.u_bank0.u_macro/rclk in every corner.

=====================================  =========================  =========================
figure                                 capers_cdr_compact         capers_cdr_lp
=====================================  =========================  =========================
chain at each macro clock pin          tree, buffer, pin          tree, gate, buffer, pin
macro clock buffers                    6 BUFx12f, one for both    8 BUFx8 and 5 BUFx12f,
                                       pins of a register file,   one for each pin
                                       and a BUFx6f for the
                                       phasor memory
phasor memory's buffer to its pin      13.5 um                    4.6 um
phasor memory's gate                   none                       tapped on a leaf of the
                                                                  tree, with no feed buffer
macro clock pins from the mean         -4.7 to +9.6 ps            -13.7 to +4.7 ps
worst clock-path slew, SS              65.3 ps, at the buffer of  65.2 ps, at the CLK pin of
                                       u_accum_x.u_bank0          u_accum_y.u_bank1.u_gate_rclk
macro clock pin slew                   52.6 ps worst at SS,       38.5 ps worst at SS,
                                       38.9 ps at TT, 32.0 ps at  27.1 ps at TT, 21.3 ps at
                                       FF                         FF
=====================================  =========================  =========================

The drop at each macro clock buffer comes from the own list
(scripts/buffer_drop.py) on the leakage ECO's voltage files of the release
1.7 run. It is at most 3.15 mV (0.45%) on VDD, at both buffers of
u_accum_c.u_bank0, and 3.91 mV (0.56%) on VSS, at
clkbuf_u_accum_y_u_bank0_rclk. The buffers are named by the pin that they
drive (clkbuf_u_accum_c_u_bank0_rclk, clkbuf_u_search_u_phasor_clk).

13.3 Power
----------

In the release 1.7 run the sign-off's power check on the workload gives
56.92 mW for capers_cdr_lp and 56.80 mW for its leakage ECO at TT, against
the goal of 64 mW and the specification's estimate of 57.54 mW. The table
splits the ECO's figure by component beside the compact's leakage ECO of the
same run (scripts/power_split.py, ``make power_split`` with
POWER_SPLIT_COMPACT and POWER_SPLIT_LP set to the two release runs). The
split refused a run whose instance report had lost the phasor memory
(``make power_split_bad``).

====================================  ====================  ====================
component                             capers_cdr_compact    capers_cdr_lp
                                      leakage ECO           leakage ECO
====================================  ====================  ====================
macro clock pins                      39.38 mW              18.75 mW
fixed SRAM estimate                   23.00 mW              23.00 mW
clock tree, with the clock gates      3.25 mW               2.91 mW
logic and macro data pins             11.20 mW              11.20 mW
leakage                               0.95 mW               0.95 mW
total                                 77.78 mW              56.80 mW
====================================  ====================  ====================

The gates save 20.99 mW on the leakage ECO, 27% of the compact's power. On
the base layouts the power check gives 56.92 mW against 77.93 mW, a saving
of 21.01 mW, and the split was not made there. These figures are estimates,
because the macro views are abstract and typical only and the fixed SRAM
figure is that of the requirements.

The access check (test plan, section 8) counts the clock edges of each
macro clock pin over whole windows of the workload. Each bank changes role
at every window close, so its figure is the mean of the two roles. In the
release 1.7 run it counted 8 windows, and the counts equal the
specification's estimate (section 14.4) pin for pin, as below.

==============================  ================  =================  ==============
clock pin                       edges per window  estimate           of 512 cycles
                                (access check)    (specification)
==============================  ================  =================  ==============
rclk of the X and Y banks       256               (448 + 64) / 2     0.500
wclk of every bank              256               (512 + 0) / 2      0.500
rclk of the C banks             288               (448 + 128) / 2    0.563
clk of the phasor memory        128               128                0.250
all 13 pins                     3,264             3,264              6.375 pins
==============================  ================  =================  ==============

The power check counts activity from 4,527 to 9,211 ns of the workload
(5,275 cycles, 10.3 windows), and its macro clock pins come to 6.19 pins'
worth at 3.03 mW each, against the 6.375 that the access check counts over
whole windows.
The difference was not traced further.

Only WINDOW = 8 was run. For a window of W blocks the working pins are
6 + 3 / W (specification, section 14.4), so a longer window saves slightly
more. The figures below are estimates computed from the working pins and
the kit's 2 x 1.345 pJ per pin and cycle at 888 ps, with the rest of the
power held at the 56.80 mW that the release 1.7 run measured on the leakage
ECO. Only the row of WINDOW = 8 rests on a run.

======  ============  ================  ==================  =====================
WINDOW  working pins  macro clock pins  workload power, TT  saving on the compact
======  ============  ================  ==================  =====================
8       6.375         19.31 mW          56.80 mW            20.99 mW
16      6.188         18.74 mW          56.23 mW            21.55 mW
32      6.094         18.46 mW          55.95 mW            21.84 mW
64      6.047         18.32 mW          55.80 mW            21.98 mW
128     6.023         18.25 mW          55.73 mW            22.05 mW
256     6.012         18.21 mW          55.70 mW            22.09 mW
======  ============  ================  ==================  =====================

The estimate is slightly high for long windows, in which the search, tone
selection and loops run less often, and input with gaps in bin_valid saves
more than it gives.

13.4 Own checks
---------------

The derivative takes the own checks of the compact derivative, which run
behind its sign-off runs, and the access check, which runs with the hand-off
checks. In the release 1.7 run every one of them passed, with the results
below. The checks of the layout ran on both layouts.

==================  ==============================================================
check               result on capers_cdr_lp and capers_cdr_lp_leak
==================  ==============================================================
layout              41 of 41 with the compact's targets, regions 63.2% to 69.9%
                    with spares, 46 spare groups in their regions. Every one of
                    the 13 macro clock pins is driven from its own gate through
                    one buffer.
clock slew          65.2 ps worst at SS (u_accum_y.u_bank1.u_gate_rclk.u_icg/CLK),
                    0 of 10,243 pins over 80 ps, macro clock pins 38.5 ps worst
                    at SS (u_accum_y.u_bank0.u_macro/rclk)
Vt mix              SLVT 6.4% on the base, SLVT 3.7% and RVT 78.8% after the ECO
scan shift          16 chains, 8,376 flops, each shifts after exactly its length
four-state run      no control output unknown after reset, on either bus
parasitics          60,313 nets of the flow's and the hand-off SPEF equal to the
                    sign-off's at SS, TT and FF
footprint           outline as derived, keep-out, pin names, edges, order and
                    offsets, on the DEF of both layouts and on the hand-off LEF
buffer drop         3.15 / 3.91 mV worst at the 13 macro clock buffers of the
                    ECO, 3.17 / 3.91 mV on the base layout
access check        1,189,448 accesses equal to revision B's over 12 bench runs,
                    every macro clock edge in a cycle of its own port's access
                    or of shift
==================  ==============================================================

The checks refused their bad inputs on both layouts. The layout check
refused a layout with u_accum_x.u_bank0's rclk hung on its gate's clock net,
with the line "macro clock gates: u_accum_x.u_bank0.u_macro/rclk is reached
from port core_clk on net core_clk, not from
u_accum_x.u_bank0.u_gate_rclk.u_icg". The buffer-drop list refused a layout
with no buffer of its pattern. The footprint check refused a keep-out of
0.2 W by 0.25 H, a pin one track off its table place and two pins swapped.
The access check refused an enable delayed by a cycle, an enable held high,
a run without the simulator and a run with no access listed.

13.5 Pictures
-------------

The pictures below are drawn by ``make GRADE=capers_cdr_lp views`` from the
final DEF of the development build of commit 999f563, before the
shift-mode hold repair was narrowed, and were not drawn again for the
release 1.7 layout: the placement by unit with the regions and
close views of the gated branches, the routed layout, the congestion of the
first global route and the clock tree with the gated branches. The same
target draws the densest 12 x 7.5 um of the lanes region
(img/capers_cdr_lp_routed_zoom.png).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - placement by unit and regions
     - routed
   * - .. image:: img/capers_cdr_lp_placement.png
          :width: 100%
     - .. image:: img/capers_cdr_lp_routed.png
          :width: 100%
   * - global-route congestion
     - clock tree
   * - .. image:: img/capers_cdr_lp_congestion.png
          :width: 100%
     - .. image:: img/capers_cdr_lp_clock_tree.png
          :width: 100%

13.6 Not run
------------

The enable tables of the 13 gates were not made for release 1.7. The
workload measures power at WINDOW = 8 only, so the other rows of the window
table (section 13.3) are estimates that no run has checked. The layout
figures and pictures come from the development builds named in sections
13 and 13.5.
