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

Both grades are handed off from release 1.3. The views of each grade are
built from its leakage ECO's routed database (build/capers_cdr_leak and
build/capers_cdr_fast_leak) by ``make handoff`` and
``make GRADE=capers_cdr_fast handoff``, which the release run calls after
rebuilding both grades from synthesis to GDS. The release run is that of
the run record "Release 1.3", on a clean clone of commit f6381fb::

    make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=6

Every figure in this datasheet comes from that run unless it is marked as
from an earlier release. The committed LEF and timing models (handoff/ for
the released grade, handoff/capers_cdr_fast/ for the fast grade) are byte
for byte the views that the run built, and the sign-off's rebuilt check
passed 7 of 7 files in every configuration that reached it. The timing
models were committed at d9d8478 from layouts built by the same flow. The
LEFs are unchanged from release 1.2.1.

Release 1.3 is revision A with spare cells in the base layers of both
grades (section 4.5), so that a later change of function can be made in
metal only. It differs from release 1.2.1 in these points:

* The spare stage places 46 groups of 736 LVT cells before global
  placement, with every input tied and every output left open.
* The clock-slew repair judges the driver pins of the clock tree too, and
  the constraints hold the spare flops' clocks low by case analysis.
* The leakage ECO keeps the fan-in cones of 66 endpoints at base Vt with
  at least 60 ps of setup slack at SS (section 7), and a path that fails
  with no swap near it takes back its whole fan-in cone.
* The phasor memory takes no write while the core is in reset (run record
  "Phasor memory write at the end of a scan").

All four configurations gave SIGNOFF PASS in the release run. The recorded
run of the released grade's leakage ECO (capers_cdr_leak) was killed when
the machine ran out of memory, and passed when run again alone on the same
build. The own checks ran again with the clock-slew check of commit
8a960b1, which sets the 46 tied spare clocks aside, and passed on all four
layouts (run record "Release 1.3"). This datasheet keeps the name "released grade"
for capers_cdr.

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
every sign-off run and fails on any other difference.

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
same ports constrained. Its slacks on them differ from those it
gives on the mode's files by up to 7.1 ps in func and 23.6 ps in shift,
because on the mode's files it takes a reference register of its own
choice.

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

In release 1.5 the comparison ran on revision B's release 1.4 models of the
released grade and on the compact derivative's models. The fast grade's
committed revision B models were compared afterwards by
``make arc_compare ARC_CONFIG=capers_cdr_fast_revb``, which reads the SPEF
and constraints of the built hand-off folder and first requires each
committed model to equal the one built there byte for byte. That run timed
the development build, whose final DEF of capers_cdr_fast_revb has the
SHA-256 that the release 1.4 layout digest records. The low-power
derivative's committed models were compared in the same way by ``make
GRADE=capers_cdr_lp ARC_CONFIG=capers_cdr_lp arc_compare``, on its leakage
ECO of the development build (section 13). Every arc agreed
within 0.25 ps (setup and hold) and 1.0 ps (clock-to-output), tolerances
that were set after the first run's figures were seen.

The table gives the worst difference, model less flat, of each kind over
both modes, in ps. Every model has 304 setup arcs on 151 inputs, 298 hold
arcs on 149 inputs and 166 arcs of each clock-to-output kind on 83 outputs.

====================  =================  ======  ======  ======  =============  =============
models                run                corner  setup   hold    output, late   output, early
====================  =================  ======  ======  ======  =============  =============
capers_cdr_revb       release 1.4 build  SS      +0.114  +0.005  +0.612         -0.602
\                                        TT      +0.071  +0.005  +0.478         -0.402
\                                        FF      +0.058  -0.005  +0.432         -0.265
capers_cdr_compact    release 1.5 build  SS      +0.118  -0.005  +0.525         -0.651
\                                        TT      +0.066  -0.005  +0.483         -0.431
\                                        FF      +0.073  -0.005  +0.352         -0.302
capers_cdr_fast_revb  development build  SS      +0.158  -0.005  +0.467         -0.563
\                                        TT      +0.079  +0.005  +0.436         -0.354
\                                        FF      +0.088  +0.005  +0.342         -0.256
capers_cdr_lp         development build  SS      +0.116  -0.005  +0.575         -0.677
\                                        TT      +0.063  +0.005  +0.422         -0.428
\                                        FF      +0.077  -0.005  +0.456         -0.287
====================  =================  ======  ======  ======  =============  =============

The flat clock-to-output times with the derate are 1.048 to 1.051 times the
late arcs and 0.950 to 0.952 times the early ones. In these models
ahb_htrans[0], scan_en and test_mode have no arc and no flat path, because
they were written while the shift constraints held scan_en at 1. Shift
models written from the present constraints give scan_en arcs to both
clocks, and the comparison holds them to flat timing as it does every other
input's. The setup arcs of
the hclk inputs, which pass through the AHB decode, are up to 0.158 ps above
the flat figure (ahb_hwdata[5] of the fast grade's revision B at SS), and
the cause was not found. Those of the core_clk inputs are within 0.006 ps.
The comparison refused a model with 10 ps added to one setup arc and flat
figures that had lost one output, and the runs of the fast grade's revision
B and of the low-power derivative also refused that model in place of the
one in the hand-off folder.

The reset ports are the exception to the models' agreement with the
constraints. Every path from core_rst_n and hresetn is bounded by
set_max_delay -ignore_clock_latency, which the models leave out, so their
setup arcs hold the register setup with the clock tree counted. They agree
with flat timing with that bound lifted, within 0.006 ps. Against the bound
they are 82 to 196 ps optimistic, and core_rst_n to hclk in func 1,695 to
1,752 ps, in revision B's models of the released grade. In the fast grade's
they are 75 to 187 ps and 1,775 to 1,822 ps optimistic. The top must bound
these paths itself.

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
instead. The figures come from the reports liberty.rpt and
liberty_shift.rpt of the release 1.3 build (HANDOFF_DIR/work). The
minimum periods and early times are read from the models' minimum_period
groups and early timing groups at the same point, with the Liberty reader
of flow/handoff_check.py.

2.5.1 Functional models
~~~~~~~~~~~~~~~~~~~~~~~

The functional models give the figures below. The clock tree delays are
those from the clock port to the registers, early and late.

=========================  ==============  ==============  ==============
figure                     SS              TT              FF
=========================  ==============  ==============  ==============
ahb_* clock-to-output      342.0-449.1 ps  235.3-305.1 ps  174.7-222.8 ps
phase_* clock-to-output    457.4-540.0 ps  315.7-364.7 ps  237.0-268.1 ps
scan_out clock-to-output   352.6-543.5 ps  243.6-375.0 ps  182.4-280.1 ps
core_clk tree, early/late  178.1/262.7 ps  132.4/191.4 ps  106.9/151.2 ps
hclk tree, early/late      143.6/174.8 ps  104.0/125.2 ps  81.3/98.0 ps
core_clk minimum period    879.3 ps        624.8 ps        490.7 ps
hclk minimum period        1231.9 ps       846.9 ps        632.0 ps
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
several hundred ps where the functional models give -43 to -85 ps. The clock trees are those of the functional models.

The shift models give the figures below. Setup and hold count from the
clock port's edge, and a negative setup lets the data arrive after it.

=============================  ==================  ==================  ==================
figure                         SS                  TT                  FF
=============================  ==================  ==================  ==================
scan_in setup                  -56.6 to -9.0 ps    -52.7 to -15.9 ps   -48.1 to -20.6 ps
scan_in hold                   87.1 to 133.7 ps    68.4 to 106.3 ps    59.5 to 91.8 ps
scan_out clock-to-output       352.6-543.5 ps      243.6-375.0 ps      182.4-280.1 ps
scan_out, early times          334.5-490.8 ps      232.4-339.5 ps      174.2-254.4 ps
core_rst_n setup               629.5 ps            415.4 ps            295.9 ps
hresetn setup                  943.2 ps            619.2 ps            438.9 ps
core_clk minimum period        896.7 ps            624.8 ps            490.7 ps
hclk minimum period            1205.1 ps           823.8 ps            609.9 ps
=============================  ==================  ==================  ==================

Shift runs both clocks at 10 ns, and the scan ports have 2.0 ns of input and
output delay (section 3), so setup leaves more than 7.5 ns even at SS.
The layout tool's timing of the shift constraints at SS
(sdc_shift.layout_reference in HANDOFF_DIR/work) gives the scan ports setup
slacks of 7,597 to 7,793 ps and hold slacks of 46.0 to 65.7 ps at scan_in
and 106.3 to 237.6 ps at scan_out. The binding figure at the top is the hold
at scan_in. The top must hold each scan_in bit for the arc's figure after
the clock edge at the block's clock port, plus its own hold uncertainty,
which is up to 133.7 ps at SS and 91.8 ps at FF.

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
maximum input delay of 2.0 ns (a fifth of the 10 ns period) and a minimum
of 0 ps, counted from core_clk's mean arrival. Both clocks run in phase at
10 ns in shift, so the same budget times the hclk registers too, and the
tester's single scan_en edge is checked against the registers of both
clocks. No second budget is given from hclk's own mean arrival, which lies
73 ps earlier at SS on the shorter tree, because the timer would also check
that budget against the core_clk registers. Through its buffer tree
scan_en reaches the SE pin of every scan flop on the chains and the test
enable (SE) of every clock gate, 74 gates on core_clk and 24 on hclk, and
no other pin.

Port delays count from the mean arrival of the clock at the block's
registers, not from the clock port. The sign-off holds the clock arrival at
every register on a port path within 5% of the clock's period of that mean
(44.4 ps on core_clk and 125 ps on hclk in func). On the base layout at SS
the mean is 239.1 ps on core_clk and 166.5 ps on hclk, and the port
registers lie within 28.2 ps and 4.0 ps of it (28.1 ps and 4.0 ps on the
ECO, which leaves the clock tree as it is). At the top, a port delay of the block's budget therefore
starts at the clock port plus the block's mean insertion delay, which lies
between the early and late clock tree delays of section 2.5.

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
bit shifted in at scan_in. The chains of the handed-off layout are listed below,
from scripts/scan_chains.py on the hand-off netlist
(capers_cdr_scan_chains.rpt), which agrees with the stitching report of the
layout.

=====  ========  =====  =======
chain  clock     flops  inverts
=====  ========  =====  =======
0      core_clk  532    no
1      core_clk  533    yes
2      core_clk  533    yes
3      core_clk  532    no
4      core_clk  533    yes
5      hclk      458    no
6      core_clk  533    yes
7      core_clk  533    yes
8      core_clk  532    no
9      core_clk  533    yes
10     core_clk  533    yes
11     core_clk  532    no
12     hclk      459    yes
13     core_clk  533    yes
14     core_clk  533    yes
15     core_clk  533    yes
=====  ========  =====  =======

The 16 chains hold 8,375 flops.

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
check (``make own_layout``) reported in the release 1.3 run, the same on
each grade's base and ECO layouts. Densities count spares with the function
cells, and the spare share is the spares' part of the region's free area.

==========  ========  ======  =====  ======  ==============  ===================
region      pitch     groups  cells  share   capers_cdr      capers_cdr_fast
==========  ========  ======  =====  ======  ==============  ===================
control     12 um     10      160    2.08%   53.0%           55.5%
tone_loops  12 um     12      192    2.21%   55.1%           58.5%
lanes       25 um     12      192    0.48%   63.8%           63.9%
front_end   25 um     9       144    0.60%   61.9%           62.5%
macro_band  channel   3       48     0.33%   53.6%           57.9%
==========  ========  ======  =====  ======  ==============  ===================

The 46 groups hold 736 spares of 90.5 um2, counted apart from the function
cells. The same check counted 54,695 function cells (8,160.7 um2) in
capers_cdr and 57,146 (8,386.6 um2) in capers_cdr_fast, so the spares are
1.33% and 1.27% of the cells. With spares, the cells fill 58.3% and 59.9%
of the area left free of the keep-out and the macros. Every region stays
under the specification's 65%.

Every spare item of the check passed on all four layouts: groups by region and
their mix against the flow settings, master and Vt, status, region, the
place of every spare against the spare stage's listing (3_spares.txt), the
644 open outputs, and the 92 tie nets, each driven by its own tie cell with
every spare input on it. That includes the CLK pin of each of the 46 spare
flops, which the first build with spares had left unconnected and the spare
stage has tied low since commit e5fff89.

The pictures below are generated by scripts/spares_picture.py
(``make spares_picture``) from the final DEFs of the build named in section
9.1, which equal the release run's. They show every group framed in its
region's colour over the function cells.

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

The sign-off's IR check gives the drops below on the base layout, at the
workload power of section 8. The ECO's drops are the same to 0.001%.

======  ==========  ===========  ==========================================
net     drop        of 0.7 V     worst point
======  ==========  ===========  ==========================================
VDD     5.80 mV     0.83%        clock buffer of u_accum_c.u_bank1, at
                                 (122.5, 104.0) um
VSS     6.38 mV     0.91%        clock buffer of u_accum_x.u_bank0, at
                                 (35.5, 104.2) um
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

The ECO's report (reports/leak.rpt of build/capers_cdr_leak) gives the
mixes below over 54,695 function cells. The spares are LVT in both layouts
and are not counted. The own check counts them with the function cells
(55,431 cells) and gives SLVT 3.6%, LVT 13.6% and RVT 82.8% on
build/capers_cdr_leak/final.def, which passes both limits, and SLVT 12.7%,
LVT 24.7% and RVT 62.6% on the base layout.

==========  ==========  ==========  ==========
layout      SLVT        LVT         RVT
==========  ==========  ==========  ==========
ECO         3.7%        12.4%       83.9%
base        12.9%       23.7%       63.5%
==========  ==========  ==========  ==========

The ECO swapped 13,573 cells one or two Vt steps up by slack, with the clock
tree's cells left as they were (run record "Leakage ECO on the routed
base"). It kept the fan-in cones of the 66 endpoints that revision B
lengthens (u_cdc.events_q[3], u_regs.ahb_hrdata[0] and the 64 bits of
u_timing_loop.error_ki_s2 and error_kp_s2) at their base Vt. The least
setup slack among them after the ECO is +156.5 ps at SS, against the 60 ps
that they must keep. In the report, the setup WNS at SS falls from
+46.6 ps to +9.7 ps and the hold WNS at FF stays at +9.0 ps. The report
gives the leakage below, macros included.

==========  ==========  ==========
corner      base        ECO
==========  ==========  ==========
SS          1.510 mW    1.220 mW
TT          0.988 mW    0.942 mW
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

The sign-off's power check gives the base layout a workload power of
77.81 mW at the typical corner, of which 63.34 mW is the macros' own views,
and a leakage of 1.005 mW at TT. The ECO's sign-off gives 77.54 mW and
0.948 mW of leakage at TT. The bench runs core_clk at 888 ps for this workload, against
the 888.889 ps signed off.

9 Speed grade capers_cdr_fast
=============================

The fast grade is the same frozen RTL, with LANES = 5, closed at core_clk
800 ps at the slow corner. It keeps the released grade's footprint, clock
uncertainties and modes, and every port budget but that of the scan ports in
func. Its hand-off is the same set of views as in section 2.1, built and
checked by the same rules, and the top uses its models as in section 2.5.3.
Every figure of this section comes from the fast grade's build of section 1
(build/handoff/capers_cdr_fast) or from the runs named with it.

9.1 Footprint and checks
------------------------

The fast grade's LEF differs from the released one (handoff/capers_cdr.lef)
only in its first comment line, which names the routed database. The
project's footprint check compares the two in outline, pins and
obstructions::

    python3 scripts/lef_footprint.py --lef build/handoff/capers_cdr_fast/capers_cdr.lef \
        --reference handoff/capers_cdr.lef --macro capers_cdr

In the release 1.2.1 run it printed "PASS,
build/handoff/capers_cdr_fast/capers_cdr.lef has the outline, 241 pins and
keep-out on 23 layers of handoff/capers_cdr.lef". In the release 1.3 run the
own checks stopped at the clock-slew check (section 10) before this one, so
it did not run. The two LEFs that the run built differ only in that comment
line, and each equals its committed copy byte for byte, both compared with
diff and cmp after the run. The check was last seen to fail on a copy with
phase_valid moved by one M4 track in release 1.2. The items below are
therefore the same in both grades.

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
the leakage ECO changes only in cell Vt. The pictures were drawn at commit
f6381fb from a build of the same sources, whose final.def files equal those
of the release 1.3 run byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - capers_cdr, release 1.3
     - capers_cdr_fast, release 1.3
   * - .. image:: img/capers_cdr_routed.png
          :width: 100%
     - .. image:: img/capers_cdr_fast_routed.png
          :width: 100%

Every check of ``make GRADE=capers_cdr_fast handoff`` passed. Its reports
(build/handoff/capers_cdr_fast/work) give the results below.

==========  ==============================================================
report      result
==========  ==============================================================
lef         239 signal pins and VDD, VSS as placed, inside the die and
            outside the keep-out, obstructions on 23 layers, none in the
            keep-out
netlist     245,430 instances with physical cells and 57,913 without,
            ports equal
liberty     the LEF's 239 signal pins and 2 supply pins in every model,
            clock-to-output falling from SS to TT to FF, setup and hold
            arcs on the 16 scan_in pins of every shift model
sdc_func    OpenSTA reads the written file back with every port within
            0.01 ps. The layout tool constrains the same ports, with slacks
            up to 0.031 ps from those on the mode's files (7.059 ps in the
            released grade).
sdc_shift   The same, with slacks up to 16.010 ps from those on the mode's
            files in the layout tool (23.638 ps in the released grade).
==========  ==============================================================

The hand-off SPEF equals the parasitics of each corner in the ECO's
sign-off run (section 9.5) line for line, the header aside (62,396 nets).

9.2 Differences
---------------

The fast grade differs from the released one in the items below. Its
written constraints differ from the released ones only in the core_clk
period and the bounds set to it, the scan ports' budgets and clocks, and the
registers given as the reference for the mean clock arrival.

=========================  ============================  ============================
item                       capers_cdr (released)         capers_cdr_fast
=========================  ============================  ============================
core_clk period, func      888.889 ps (1.125 GHz)        800 ps (1.25 GHz)
core_rst_n bound, func     888.889 ps                    800 ps
core_clk crossing bounds   888.889 ps                    800 ps
scan budget, func          177.8 ps on the core_clk      160 ps on the core_clk
                           chains                        chains
hclk chains                5 and 12                      6 and 12
macro power for IR         3 mW per fakeregfile_64x64,   3.34 mW per
                           5 mW for fakeram7_64x256      fakeregfile_64x64, 5.56 mW
                                                         for fakeram7_64x256
macro power for IR, total  18 + 5 = 23 mW                20.04 + 5.56 = 25.60 mW
placed cells               54,695 and 736 spares         57,146 and 736 spares
design description         design.json                   design_fast.json
sign-off configurations    signoff/capers_cdr.toml,      signoff/capers_cdr_fast.toml,
                           signoff/capers_cdr_leak.toml  signoff/capers_cdr_fast_leak.toml
=========================  ============================  ============================

The macro power estimates are those of section 8 scaled with the clock, and
they stay estimates for the same reason.

The chains are stitched by location, so their order differs, and chains 5
and 6 change places. The table below gives those two chains. Every other
chain has the clock, length and inversion of section 4.4, and the 16 chains
still hold 8,375 flops (capers_cdr_scan_chains.rpt of the fast build).

=====  ===============================  ===============================
chain  capers_cdr (released)            capers_cdr_fast
=====  ===============================  ===============================
5      hclk, 458 flops, no inversion    core_clk, 533 flops, inverts
6      core_clk, 533 flops, inverts     hclk, 458 flops, no inversion
=====  ===============================  ===============================

In every model of the fast grade scan_in[6] and scan_out[6] therefore have
their arcs on hclk, and scan_in[5] and scan_out[5] on core_clk. The top's
test patterns must follow the fast grade's own chain report.

9.3 Timing models
-----------------

The fast grade's models are read as in section 2.5, at an ideal clock edge,
with inputs switching in 0 ps and outputs loaded with 5 fF. The figures come
from liberty.rpt and liberty_shift.rpt of the fast build, and the minimum
periods and early times from the models' own groups at the same point. The
released grade's figures are those of section 2.5. Each figure is the worst
pin of its group, which is the largest clock-to-output, setup or hold and
the lowest early time.

The functional models compare as below, in ps.

=============================  ========  ========  ========  ========
figure                         grade     SS        TT        FF
=============================  ========  ========  ========  ========
phase_* clock-to-output        released  540.0     364.7     268.1
\                              fast      454.6     316.1     237.8
ahb_* clock-to-output          released  449.1     305.1     222.8
\                              fast      424.3     289.9     213.1
scan_out clock-to-output       released  543.5     375.0     280.1
\                              fast      419.0     292.4     220.2
bin_* setup                    released  -3.1      -17.5     -24.6
\                              fast      19.1      2.9       -10.5
bin_* hold                     released  127.8     102.0     86.6
\                              fast      113.8     93.0      81.1
ahb_* setup                    released  546.4     354.9     251.1
\                              fast      541.7     348.6     250.5
core_clk tree, early           released  178.1     132.4     106.9
\                              fast      160.7     122.4     100.9
core_clk tree, late            released  262.7     191.4     151.2
\                              fast      241.2     178.1     143.0
hclk tree, early               released  143.6     104.0     81.3
\                              fast      123.6     90.9      72.7
hclk tree, late                released  174.8     125.2     98.0
\                              fast      149.2     109.0     87.2
core_clk minimum period        released  879.3     624.8     490.7
\                              fast      790.3     567.1     450.6
hclk minimum period            released  1231.9    846.9     632.0
\                              fast      1245.9    851.3     636.6
=============================  ========  ========  ========  ========

The worst phase_* output is phase_x[13] in the released grade and
phase_y[10] in the fast grade (phase_x[9] at TT and FF), and the worst
bin_* setup is that of bin_valid in both. At 800 ps the phase_* budget
leaves 89 ps less after the 445 ps output delay, and the worst phase_*
clock-to-output at SS is 85.4 ps shorter in the fast grade. The worst bin_*
setup at SS grows by 22.2 ps. In the functional models the resets' setup
arcs at SS are -62.8 ps (core_rst_n) and -70.4 ps (hresetn), against
-53.6 ps and -85.4 ps in the released grade.

The shift models compare as below, in ps. Their clock trees and
clock-to-output arcs are those of the functional models.

=============================  ========  ========  ========  ========
figure                         grade     SS        TT        FF
=============================  ========  ========  ========  ========
scan_in setup                  released  -9.0      -15.9     -20.6
\                              fast      9.8       -2.3      -10.2
scan_in hold                   released  133.7     106.3     91.8
\                              fast      134.6     104.8     89.2
scan_out early time            released  334.5     232.4     174.2
\                              fast      294.5     203.3     151.6
core_rst_n setup               released  629.5     415.4     295.9
\                              fast      562.5     359.7     249.2
hresetn setup                  released  943.2     619.2     438.9
\                              fast      989.4     646.1     460.4
core_clk minimum period        released  896.7     624.8     490.7
\                              fast      790.3     567.1     450.6
hclk minimum period            released  1205.1    823.8     609.9
\                              fast      1191.3    815.2     610.0
=============================  ========  ========  ========  ========

The hold at scan_in stays the binding figure at the top in shift. The top
must hold each scan_in bit for up to 134.6 ps at SS and 89.2 ps at FF after
the clock edge at the block's clock port, plus its own hold uncertainty.
The layout tool's timing of the shift constraints at SS
(sdc_shift.layout_reference of the fast build) gives the scan ports setup
slacks of 7,703 to 7,807 ps and hold slacks of 36.3 to 82.4 ps at scan_in
and 97.9 to 155.7 ps at scan_out. OpenSTA on the fast grade's netlist in
shift (sdc_shift.reference) times scan_in[0] and leaves the other 31 scan
ports untimed, where the released grade times scan_in[0] and scan_in[5].

9.4 Vt mix and leakage
----------------------

The fast grade's leakage ECO report (reports/leak.rpt of
build/capers_cdr_fast_leak) gives the figures below over 57,146 function
cells. The ECO swapped 11,883 cells by slack, and the macros' leakage is
unchanged. It kept the cones of the same 66 endpoints as in the released
grade (section 7), the least of them at +135.8 ps at SS.

=========================  ==============  ==============
figure                     base            ECO
=========================  ==============  ==============
SLVT / LVT / RVT           11.4 / 33.2 /   6.6 / 20.1 /
                           55.4 %          73.2 %
leakage SS                 1.500 mW        1.340 mW
leakage TT                 0.984 mW        0.960 mW
setup WNS, SS              +41.9 ps        +9.7 ps
hold WNS, FF               +10.0 ps        +10.0 ps
=========================  ==============  ==============

A failing path whose port point names the top cell has no instance to swap,
so the ECO skips that point (commit 796b5f9). The fast grade's ECO met one
in release 1.2.1, at the output phase_y[7].

The project's own Vt-mix check counts the spares with the function cells
and gives SLVT 6.6%, LVT 21.1% and RVT 72.3% over 57,882 cells of
build/capers_cdr_fast_leak/final.def, which passes both limits of section 7
(11.3%, 34.0% and 54.7% on the base layout). After the ECO the fast grade leaks
0.120 mW more at SS than the released grade (1.340 against 1.220 mW), with
2,451 more function cells.

9.5 Sign-off runs, power and IR drop
------------------------------------

The fast grade's base (capers_cdr_fast, 30 checks passed) and ECO
(capers_cdr_fast_leak, 31 passed) gave SIGNOFF PASS in the release 1.3
run. The bench, coverage, mutants and gate-level runs passed at 800 ps, as
did every layout, equivalence, timing, power, drop, DRC, LVS and rebuilt
check, and the ECO's frozen check, which found no change in logic,
placement, clock tree, pins, outline or any layer.

The IR analysis adds the macro power of section 9.2 to each macro's own
workload power, as in section 8, so these figures are estimates for the
same reason. The workload is the bench's workload run with the fast grade's
design description. The bench runs core_clk at 0.8 ns, which the sign-off's
power check reads and passes against the 0.8 ns signed off.

The table gives the report keys power_mw, macro_power_mw, leakage_power_mw
and ir_drop_pct, the drop of each rail and the slack items of the two runs,
beside those of the released grade's base layout in the same run (sections
3, 5 and 8).

=========================  ===============  ===============  ===============
figure                     released, base   fast, base       fast, ECO
=========================  ===============  ===============  ===============
workload power, TT         77.81 mW         86.24 mW         86.05 mW
of it the macros' views    63.34 mW         70.27 mW         70.27 mW
leakage, TT                1.005 mW         0.999 mW         0.970 mW
static drop, VDD           0.83% (5.80 mV)  1.01% (7.04 mV)  1.01% (7.04 mV)
static drop, VSS           0.91% (6.38 mV)  1.13% (7.92 mV)  1.13% (7.91 mV)
setup, func, SS            +49.1 ps         +42.1 ps         +9.8 ps
output setup, func, SS     +133.6 ps        +116.4 ps        +45.6 ps
hold, func, FF             +8.9 ps          +9.0 ps          +9.0 ps
port registers, core_clk   28.2 ps          12.0 ps          12.0 ps
verdict                    SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
=========================  ===============  ===============  ===============

Port registers gives the largest offset of a port register's clock arrival
from the mean at SS, against 44.4 ps in the released grade and 40 ps in the
fast one (section 3). The workload lasts 4,220 ns at 800 ps against
4,684 ns at 888.9 ps, and its energy on the base layouts is about the same
(363.9 nJ against 364.5 nJ), so the power rises about as the clock does.
The worst points of both fast runs are two inverters (INVx1) west of
u_accum_x.u_bank0, _065566_ at (35.4, 104.5) um on VDD and _066257_ at
(35.4, 104.8) um on VSS. Both rails stay under the specification's 3%. The
fast grade's VSS drop was 0.97% in release 1.2.1, with its worst point at
a macro's clock buffer.

9.6 Not run or read
-------------------

The fast grade's GDS was not read, and its netlists only through the
hand-off checks. The arcs of its revision A models were not compared with
flat timing of its routed database. Those of its revision B models were
(section 2.5).

10 Open items
=============

The limits of the views are stated in their sections, and the macros' power
is the specification's estimate (section 8).

The comparison of the models' arcs with flat timing (section 2.5) ran on
revision B's models of both grades and on the compact derivative's, and not
on revision A's. In release 1.4
``make handoff-bad`` and the own checks' bad inputs ran on both grades and
both revisions, and every damaged copy was refused (run record "Release
1.4", section 6).

11 Revision B
=============

Revision B is a metal-only respin of both grades. It keeps the base layers
of each grade's release 1.3 leakage ECO layout and changes the function in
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
layers and instances to the committed digest of the release 1.3 layout, and
the result to the same digest. It then wires free spares of section 4.5 into
the two points and routes only the nets that it touches, keeping the wire of
every net that only gains pins. Every figure of this section comes from the
release 1.4 sign-off run, on a clean clone of commit 9882fde::

    make signoff SIGNOFF_FLAGS=--record THREADS=4

11.1 Spares and joins
---------------------

The ECO report (reports/metal.rpt of build/GRADE_revb) gives the spares
below. Each gate takes the nearest free spare of its kind, and no cell is
added, removed, moved or resized.

=================  ====================================  ====================================
item               capers_cdr                            capers_cdr_fast
=================  ====================================  ====================================
clamp of e         7 spares: XOR2, XNOR2, INV, NAND2     the same 7 spares
                   of spare_lanes_04, NOR2, INV, AOI22
                   of spare_lanes_00
clamp join         OA211 B pin ahead of events_q[3]      OA211 B pin ahead of events_q[3]
REVISION decode    5 spares: 2 NAND2, NOR2 of            7 spares: INV, NAND2, NOR2 of
                   spare_control_06, NOR2, INV of        spare_control_05, NAND2 of
                   spare_control_07                      spare_control_06 and of
                                                         spare_lanes_01, INV, NAND2 of
                                                         spare_control_07
REVISION join      AO32 B2 pin ahead of                  D pin of ahb_hrdata[0], as one more
                   ahb_hrdata[0]                         load product
spares used        12 of 736                             14 of 736
nets rerouted      29                                    35
longest new net    22.2 um, the saturation term, mostly  47.1 um, the decode's last AND, on
                   on M5                                 M2 to M7
=================  ====================================  ====================================

The pictures below are generated by scripts/eco_picture.py (``make
eco_picture``) from the revision B layouts of the release 1.4 sign-off run,
classed against the leakage ECO layouts of the same run. They show the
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
capers_cdr        M2 to M5        V1 to V4        8
capers_cdr_fast   M2 to M7        V1 to V6        12
================  ==============  ==============  =====

In the fast grade M7 and V6 carry the decode's last AND alone, and M6 and
V5 four nets.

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
1.4 sign-off run the own scan shift check of each revision B layout traced
every chain with the flops of the leakage ECO layout in the same order, and
the frozen check found no change in the clock tree, the pins, the outline
or the base layers. The integration notes, section 6, compare the timing
models of the two revisions.

11.4 Sign-off runs
------------------

Each revision B configuration (signoff/capers_cdr_revb.toml and
signoff/capers_cdr_fast_revb.toml) signs off the layout under the limits of
its grade, with revision B's RTL, bench and cases, and adds the frozen check
against the grade's leakage ECO layout. Both gave SIGNOFF PASS with 31
checks passed in the release 1.4 sign-off run. The table below gives their
report figures beside those of the leakage ECO configurations of the same
run. The rows are the report keys setup_slack_func_SS_ns,
hold_slack_func_FF_ns, power_mw (the workload at TT), the drop of each rail
from the IR check, port_skew_ns (the largest offset of a port register's
clock arrival from the mean at SS, section 3), clock_skew_ns, placed_cells
(function cells and the 736 spares) and nets_rerouted of the frozen check.

=====================  ===============  ===============  ===============  ===============
figure                 capers_cdr       capers_cdr       capers_cdr_fast  capers_cdr_fast
                       leakage ECO      revision B       leakage ECO      revision B
=====================  ===============  ===============  ===============  ===============
setup, func, SS        +9.8 ps          +9.8 ps          +9.8 ps          +9.8 ps
hold, func, FF         +8.9 ps          +8.9 ps          +9.0 ps          +8.8 ps
workload power, TT     77.54 mW         77.54 mW         86.05 mW         86.05 mW
static drop, VDD       0.83% (5.80 mV)  0.83% (5.80 mV)  1.01% (7.04 mV)  1.01% (7.04 mV)
static drop, VSS       0.91% (6.38 mV)  0.91% (6.38 mV)  1.13% (7.91 mV)  1.13% (7.91 mV)
port skew, core_clk    28.1 ps          28.1 ps          12.0 ps          12.0 ps
clock skew             54.0 ps          53.9 ps          47.1 ps          47.2 ps
cells                  55,431           55,431           57,882           57,882
nets rerouted          0                29               0                35
verdict                SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
=====================  ===============  ===============  ===============  ===============

11.5 Checks of the ECO
----------------------

Besides the sign-off command, ``make signoff`` made the checks below on
each grade's revision B layout in the release 1.4 run. Every one passed,
and so did each check's refusal of its bad input (a netlist without the
change, a start with one cell moved, a LEF with one pin moved by 1 nm,
damaged copies of the views and layer digests, and a planted M3 spacing
fault).

==================================  ===============================  ===============================
check                               capers_cdr                       capers_cdr_fast
==================================  ===============================  ===============================
equivalence with revision B's RTL   equal                            equal
leakage ECO netlist against it      refused as different             refused as different
base digest, start and result       equal to the committed one,      equal to the committed one,
                                    250,195 instances and 23 base    245,406 instances and 23 base
                                    layers                           layers
LEF against revision A              equal byte for byte              equal byte for byte
timing models, built and committed  equal, 6 of 6                    equal, 6 of 6
scan chains against the start       same flops in the same order     same flops in the same order
                                    in all 16 chains                 in all 16 chains
DRC around the changed nets         no new marker, 1,821 stock       11 new markers of stock rules
                                    markers in start and result      (4 of M4.S.5, 7 of V5.M6.AUX.2),
                                                                     none of a judged rule
==================================  ===============================  ===============================

The start is the leakage ECO layout of the same grade. The ECO DRC
(``make metal_drc``) runs the flow's ASAP7 deck flat over the changed nets'
boxes plus 3 um, on the start and on the result. The sign-off counts the two
rules of the fast grade's new markers among those that stock blocks break,
and does not judge them. Its own DRC and LVS passed on both revision B
layouts.

The arcs of revision B's models of both grades were compared with flat
timing of their routed layouts (section 2.5).

12 Compact derivative capers_cdr_compact
========================================

capers_cdr_compact is the released grade's function with revision B in its
RTL, in an outline of 160.704 x 100.440 um (16,141.1 um2) instead of
169.830 x 106.110 um (specification, section 13). It is handed off from its
leakage ECO, capers_cdr_compact_leak. Its views are built from
build/capers_cdr_compact_leak by ``make GRADE=capers_cdr_compact handoff``,
which the release 1.5 run (run record "Release 1.5", commit eb46c16) called
after rebuilding the derivative from synthesis to GDS. Its LEF and timing
models are committed in handoff/capers_cdr_compact, and the sign-off's
rebuilt check holds them equal to the built ones. The figures of this
section come from that run.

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
capers_cdr_scan_chains.rpt  the 16 chains, 8,375 flops
capers_cdr_vt_mix.rpt       Vt mix of the handed-off layout
capers_cdr_sram_power.rpt   the SRAM power that the IR analysis adds to each macro
==========================  ==============================================================

The SRAM power figures are the estimates of section 8: 3.0 mW for each of
the six register files and 5.0 mW for the phasor memory, 23.0 mW in all.
Every check of ``make handoff`` passed, and ``make handoff-bad`` refused
every damaged copy. The LEF's keep-out is x 126.738 to 160.704 um and y
73.710 to 100.440 um, the released size. The integration notes, section 7,
list what differs at the top, and section 2.5 compares the timing models
with flat timing.

12.2 Sign-off runs
------------------

Both configurations gave SIGNOFF PASS in the recorded release run, and
``signoff run --release`` passed on both. The table gives their report
figures beside those of the released grade's leakage ECO and revision B in
the release 1.4 run (section 11.4).

=====================  ===============  ===============  ===============  ===============
figure                 capers_cdr       capers_cdr       capers_cdr       capers_cdr
                       leakage ECO      revision B       _compact         _compact_leak
=====================  ===============  ===============  ===============  ===============
setup, func, SS        +9.8 ps          +9.8 ps          +45.2 ps         +9.6 ps
hold, func, FF         +8.9 ps          +8.9 ps          +7.4 ps          +7.4 ps
workload power, TT     77.54 mW         77.54 mW         77.77 mW         77.61 mW
leakage, TT            0.948 mW         0.948 mW         0.981 mW         0.955 mW
static drop, VDD       0.83% (5.80 mV)  0.83% (5.80 mV)  0.84% (5.84 mV)  0.83% (5.83 mV)
static drop, VSS       0.91% (6.38 mV)  0.91% (6.38 mV)  0.90% (6.33 mV)  0.90% (6.32 mV)
port skew, core_clk    28.1 ps          28.1 ps          4.1 ps           4.1 ps
clock skew             54.0 ps          53.9 ps          38.7 ps          38.7 ps
cells                  55,431           55,431           55,094           55,094
verdict                SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
=====================  ===============  ===============  ===============  ===============

The worst points of the drop are no longer the macro clock buffers, which
stand at strap stacks. The table gives the drop at each of them in the
compact leakage ECO's run (own list, scripts/buffer_drop.py, from the
sign-off's voltage files) against the same buffers of the released grade's
revision B in release 1.4.

================================  ==================  ==================
macro clock buffer                released, VDD/VSS   compact, VDD/VSS
================================  ==================  ==================
clkbuf_u_accum_c_u_bank0_u_macro  3.82 / 3.45 mV      1.90 / 2.05 mV
clkbuf_u_accum_c_u_bank1_u_macro  5.80 / 6.05 mV      1.51 / 1.79 mV
clkbuf_u_accum_x_u_bank0_u_macro  4.89 / 6.38 mV      3.44 / 3.40 mV
clkbuf_u_accum_x_u_bank1_u_macro  3.80 / 4.31 mV      3.62 / 4.01 mV
clkbuf_u_accum_y_u_bank0_u_macro  2.81 / 2.25 mV      3.14 / 4.46 mV
clkbuf_u_accum_y_u_bank1_u_macro  2.39 / 2.45 mV      2.03 / 2.95 mV
clkbuf_u_search_u_phasor_u_macro  1.05 / 0.85 mV      1.02 / 1.25 mV
worst                             5.80 / 6.38 mV      3.62 / 4.46 mV
================================  ==================  ==================

12.3 Own checks
---------------

Every own check of the released grade ran on both compact layouts and
passed, and each refused its bad input: the scan shift through all 16
chains, the four-state run, clock slew (65.0 ps worst at SS, 0 of 10,222
pins over 80 ps in any mode or corner), the Vt mix (SLVT 9.4% on the base,
4.9% and RVT 76.8% after the ECO), the layout check with the compact's
targets (regions 63.3% to 69.4% with spares, 46 spare groups in their
regions) and the footprint check (outline as derived, keep-out, pin names,
edges, order and offsets). The footprint check refused a keep-out of 0.2 W
by 0.25 H, a pin one track off its table place and two pins swapped.

12.4 Pictures
-------------

The pictures below are drawn by ``make GRADE=capers_cdr_compact views``
from the development build, whose final DEFs equal those
of the release 1.5 run byte for byte: the placement by unit with the
regions, the routed layout, the congestion of the first global route and
the clock tree.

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

The figures of this section come from the development runs, on the
development build of the sources of commit cf3fc32 and later commits that
changed only pictures, documents, CI and configuration keys. The committed
views were written from that build by ``make GRADE=capers_cdr_lp
handoff-commit`` and equal the built ones byte for byte. The release 1.6
run (run record "Release 1.6", commit f7e902b) rebuilt the derivative from
a clean checkout into final DEFs equal to the development build's byte for
byte, gave SIGNOFF PASS on both configurations with the same figures, and
its rebuilt check held the committed views equal to the views it built.

13.1 Views
----------

The derivative hands off the views of section 12.1, under
build/handoff/capers_cdr_lp. Every check of ``make handoff`` passed, and
``make handoff-bad`` refused every damaged copy. The checks gave the results
below.

==========  ==============================================================
report      result
==========  ==============================================================
lef         239 signal pins and VDD, VSS as placed, inside the die and
            outside the keep-out (x 126.738 to 160.704 um, y 73.710 to
            100.440 um), obstructions on 23 layers, none in the keep-out
netlist     185,618 instances with physical cells and 55,339 without,
            ports equal
liberty     the LEF's 239 signal pins and 2 supply pins in every model,
            clock-to-output falling from SS to TT to FF, setup and hold
            arcs on the 16 scan_in pins of every shift model
sdc_func    OpenSTA reads the written file back with every port within
            0.01 ps. The layout tool constrains the same ports, with slacks
            up to 9.761 ps from those on the mode's files.
sdc_shift   The same, with slacks up to 22.708 ps in the layout tool.
==========  ==============================================================

The LEF equals the compact's committed LEF (handoff/capers_cdr_compact)
byte for byte, header included. ``make lp_lef_equal`` holds it to that file
and refused a copy with one pin moved by 1 nm. The SRAM power report gives
the estimates of section 8 (23.0 mW in all), and the Vt mix report gives
SLVT 3.5%, LVT 14.1% and RVT 82.4% of 55,308 cells.

13.2 Sign-off runs
------------------

The development run of capers_cdr_lp passed 29 checks and that of its
leakage ECO 30, its frozen check included, and each failed two. The rebuilt
check found no committed LEF, because the views were committed after the
runs had started, and the record check found no row of runs/signoff.csv for
either configuration. The release 1.6 run, on layouts equal to these byte
for byte, gave SIGNOFF PASS on both with the same figures, and ``signoff
run --release`` passed on both (run record "Release 1.6"). The table gives
the report figures beside those of the compact derivative in release 1.5
(section 12.2).

=====================  ===============  ===============  ===============  ===============
figure                 capers_cdr       capers_cdr       capers_cdr_lp    capers_cdr_lp
                       _compact         _compact_leak                     _leak
=====================  ===============  ===============  ===============  ===============
run                    release 1.5      release 1.5      development,     development,
                                                         release 1.6      release 1.6
setup, func, SS        +45.2 ps         +9.6 ps          +71.2 ps         +9.9 ps
hold, func, FF         +7.4 ps          +7.4 ps          +9.4 ps          +9.4 ps
gate enable setup, SS  no gates         no gates         +191.8 ps        +19.3 ps
gate enable hold, FF   no gates         no gates         +103.7 ps        +103.7 ps
workload power, TT     77.77 mW         77.61 mW         57.47 mW         57.10 mW
leakage, TT            0.981 mW         0.955 mW         1.021 mW         0.950 mW
static drop, VDD       0.84% (5.84 mV)  0.83% (5.83 mV)  0.73% (5.14 mV)  0.73% (5.12 mV)
static drop, VSS       0.90% (6.33 mV)  0.90% (6.32 mV)  0.88% (6.18 mV)  0.88% (6.17 mV)
port skew, core_clk    4.1 ps           4.1 ps           10.3 ps          10.3 ps
clock skew             38.7 ps          38.7 ps          31.7 ps          31.7 ps
cells                  55,094           55,094           55,308           55,308
verdict                SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
                                                         (release 1.6)    (release 1.6)
=====================  ===============  ===============  ===============  ===============

The gate enable rows are the clock-gating checks at the enables of the 13
gates, against each gate's own clock pin, from the worst-path tables of the
leakage ECO (run record "Worst timing paths of the sign-off run of
capers_cdr_lp_leak", section 5) and the same tables taken on the base
layout. Every enable meets setup at SS and hold at FF. The least setup
slack is that of the phasor memory's gate in both layouts. On the base
layout it comes from the ENABLE bit of the core's applied set
(u_cdc.closed_control[0]). After the leakage ECO it comes from the core
reset synchronizer (u_core_rst_sync.sync), on a path through the
synchronizer's test bypass multiplexer and three buffers that the ECO made
RVT. Every other enable keeps over +190 ps of setup on the ECO's layout.
The gates' clock pins lead their macro clock pins by 66.5 to 72.1 ps at SS
and by 40.0 to 43.7 ps at FF.

The macro clock branches compare with the compact's as below, on the base
layouts. Offsets are from the mean register arrival at SS in the flow's
final report (final_arrivals.rpt), which lists one clock pin of each macro,
and the slews come from the own clock-slew check in every mode and corner.

=====================================  =========================  =========================
figure                                 capers_cdr_compact         capers_cdr_lp
=====================================  =========================  =========================
chain at each macro clock pin          tree, buffer, pin          tree, gate, buffer, pin
macro clock buffers                    6 BUFx12f, one for both    13 BUFx8, one for each
                                       pins of a register file,   pin
                                       and a BUFx8 for the
                                       phasor memory
phasor memory's buffer to its pin      13.5 um                    5.3 um
phasor memory's gate                   none                       fed by its own buffer,
                                                                  tapped one level higher
macro clock pins from the mean         -38.9 to +18.7 ps          -0.7 to +8.5 ps
worst clock-path slew, SS              65.0 ps                    59.3 ps, at the CLK pin of
                                                                  u_accum_c.u_bank1.u_gate_wclk
macro clock pin slew                   not listed                 35.8 to 38.6 ps at SS, worst
                                                                  27.2 ps at TT, 21.4 ps at FF
=====================================  =========================  =========================

The drop at each macro clock buffer, from the own list
(scripts/buffer_drop.py) on the leakage ECO's voltage files, is given below
against the compact's buffer for the same macro (section 12.2).

===========================  ==================  ==================  ==================
macro                        compact, VDD/VSS    rclk or clk buffer  wclk buffer
===========================  ==================  ==================  ==================
u_accum_c.u_bank0            1.90 / 2.05 mV      1.66 / 1.78 mV      1.72 / 1.60 mV
u_accum_c.u_bank1            1.51 / 1.79 mV      1.40 / 1.19 mV      1.29 / 0.94 mV
u_accum_x.u_bank0            3.44 / 3.40 mV      1.61 / 2.08 mV      1.70 / 2.08 mV
u_accum_x.u_bank1            3.62 / 4.01 mV      1.71 / 1.95 mV      1.96 / 1.78 mV
u_accum_y.u_bank0            3.14 / 4.46 mV      1.87 / 3.50 mV      1.72 / 3.43 mV
u_accum_y.u_bank1            2.03 / 2.95 mV      1.54 / 2.35 mV      1.61 / 2.31 mV
u_search.u_phasor            1.02 / 1.25 mV      0.32 / 0.32 mV      none
worst                        3.62 / 4.46 mV      1.87 / 3.50 mV      1.96 / 3.43 mV
===========================  ==================  ==================  ==================

The buffers are named by the pin that they drive
(clkbuf_u_accum_c_u_bank0_rclk, clkbuf_u_search_u_phasor_clk). The base
layout's list is within 0.04 mV of the ECO's.

13.3 Power
----------

The sign-off's power check on the workload gives 57.47 mW for capers_cdr_lp
and 57.10 mW for its leakage ECO at TT, against the goal of 64 mW and the
specification's estimate of 57.54 mW. The table splits the ECO's figure by
component beside the compact's release 1.5 run (scripts/power_split.py,
``make power_split
POWER_SPLIT_COMPACT=/var/cache/capers_rel15/signoff/capers_cdr_compact_leak``
on the development run of capers_cdr_lp_leak).

====================================  ====================  ====================
component                             capers_cdr_compact    capers_cdr_lp
                                      leakage ECO,          leakage ECO,
                                      release 1.5           development
====================================  ====================  ====================
macro clock pins                      39.38 mW              18.75 mW
fixed SRAM estimate                   23.00 mW              23.00 mW
clock tree, with the clock gates      3.18 mW               3.14 mW
logic and macro data pins             11.09 mW              11.26 mW
leakage                               0.96 mW               0.95 mW
total                                 77.61 mW              57.10 mW
====================================  ====================  ====================

The gates save 20.51 mW on the leakage ECO. On the base layouts the split
gives 18.75 mW of macro clock pins in 57.47 mW against 39.38 mW in 77.77 mW,
a saving of 20.30 mW. These figures are estimates, because the macro views
are abstract and typical only and the fixed SRAM figure is that of the
requirements.

The access check (test plan, section 8) counts the clock edges of each
macro clock pin over whole windows of the workload. Each bank changes role
at every window close, so its figure is the mean of the two roles. The
counts equal the specification's estimate (section 14.4) pin for pin, as
below.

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
whole windows. The difference was not traced further.

Only WINDOW = 8 was run. For a window of W blocks the working pins are
6 + 3 / W (specification, section 14.4), so the figures below are estimates
computed from the edges per window and the kit's 2 x 1.345 pJ per pin and
cycle at 888 ps, with the rest of the power held at the measured 57.10 mW.
They were not run.

======  ============  ================  ==================  =====================
WINDOW  working pins  macro clock pins  workload power, TT  saving on the compact
======  ============  ================  ==================  =====================
8       6.375         19.31 mW          57.10 mW            20.51 mW
16      6.188         18.74 mW          56.53 mW            21.08 mW
32      6.094         18.46 mW          56.25 mW            21.36 mW
64      6.047         18.32 mW          56.11 mW            21.50 mW
128     6.023         18.25 mW          56.04 mW            21.57 mW
256     6.012         18.21 mW          56.00 mW            21.61 mW
======  ============  ================  ==================  =====================

The estimate is slightly high for long windows, in which the search, tone
selection and loops run less often, and input with gaps in bin_valid saves
more than it gives.

13.4 Own checks
---------------

Every own check of the compact derivative and the access check ran on the
development build of the derivative and passed, and each refused its bad
inputs. The table gives their results.

==================  ==============================================================
check               result on capers_cdr_lp and capers_cdr_lp_leak
==================  ==============================================================
layout              41 checks with the compact's targets, regions 64.3% to 70.5%
                    with spares, 46 spare groups in their regions. Every one of
                    the 13 macro clock pins is driven from its own gate through
                    one buffer.
clock slew          59.3 ps worst at SS, 0 of 10,332 pins over 80 ps in any
                    mode or corner, macro clock pins 38.6 ps worst at SS
                    (u_accum_x.u_bank1.u_macro/wclk)
Vt mix              SLVT 14.3% on the base, SLVT 3.5% and RVT 82.4% after the ECO
scan shift          16 chains, 8,375 flops, each shifts after exactly its length
four-state run      no control output unknown after reset, on either bus
parasitics          60,340 nets of the flow's and the hand-off SPEF equal to the
                    sign-off's at SS, TT and FF
footprint           outline as derived, keep-out, pin names, edges, order and
                    offsets, on the DEF of both layouts and on the hand-off LEF
buffer drop         1.96 / 3.50 mV worst at the 13 macro clock buffers
access check        1,179,656 accesses equal to revision B's over 12 bench runs,
                    every macro clock edge in a cycle of its own port's access
                    or of shift
==================  ==============================================================

The layout check refused a layout with u_accum_x.u_bank0's rclk hung on its
gate's clock net, with the line "macro clock gates:
u_accum_x.u_bank0.u_macro/rclk is reached from port core_clk on net core_clk,
not from u_accum_x.u_bank0.u_gate_rclk.u_icg". The buffer-drop list refused
a layout with no buffer of its pattern. The footprint check refused a
keep-out of 0.2 W by 0.25 H, a pin one track off its table place and two
pins swapped.

13.5 Pictures
-------------

The pictures below are drawn by ``make GRADE=capers_cdr_lp views`` from the
development build's final DEF: the placement by unit with the regions and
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

The figures are those of the development runs, whose rebuilt and record
checks failed for the reasons of section 13.2. Power was measured at
WINDOW = 8 only. The phasor memory's gate keeps only +19.3 ps of enable
setup at SS on the leakage ECO, against +191.8 ps on the base layout, and
nothing in the ECO holds that margin (run record "Low-power derivative",
section 6).
