.. ============================================================================
.. release_1_4.rst : release 1.4, revision B signed off on both grades
.. ============================================================================

=======================
Run record: Release 1.4
=======================

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` ran on a fresh clone of
commit 9882fde, with an empty build folder, an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT, PDK and PYTHON_EXE set. It started at 12:28 and ended
at 16:33 with exit 0 (14,677 s). It rebuilt both grades from the RTL, made
revision B's metal-only ECO on each grade's rebuilt leakage ECO layout, and
signed off six configurations two at a time (``SIGNOFF_PARALLEL`` 2,
``SIGNOFF_JOBS`` 6), each followed by the own checks and their bad inputs
on its layout. ``signoff run --release -j 3`` ran on each configuration once
its recorded run had ended, on the same build, and passed on all six. Both rebuilt start layouts
passed the revision B stage's digest check against eco/digest, so the base
layers are those of release 1.3.

Release 1.4 is revision B, the metal-only respin of each grade's release
1.3 hand-off layout, beside revision A of release 1.3, rebuilt unchanged.
Against release 1.3 the base layers, the RTL of revision A and the locked
limits and testbench are the same. The hand-off LEF header no longer names
the build folder (commit 84e9588), so revision A's LEFs differ from release
1.3's in that comment line alone, and revision B's LEF equals revision A's.

The run deviated from one clean pass in these ways, none of which changed
a layout or an input of it:

* The ``--release`` runs ran beside ``make signoff`` on its build, started
  by a script as each recorded run ended, to fit the release into one
  working day. Section 5 gives the one time that memory ran short.
* CI ran on another clean clone of the same commit beside the build.
* Revision B's committed timing models (commit 996c055) were made by ``make
  handoff_revb-commit`` from the kept-wire plan's trial in a side folder,
  with the header line set to the stage's own folder. The release run's
  DEFs equal that trial's byte for byte, and the sign-off's rebuilt check
  found 0 entries different in all twelve models.

1 Sign-off command
------------------

All six configurations gave SIGNOFF PASS in their recorded runs.

.. code-block:: text

   SIGNOFF PASS capers_cdr: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS capers_cdr_leak: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS capers_cdr_revb: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS capers_cdr_fast: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS capers_cdr_fast_leak: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS capers_cdr_fast_revb: 31 passed; not applicable: antenna, levels, record
   release: SIGNOFF PASS capers_cdr: 31 passed; not applicable: frozen, antenna, levels
   release: SIGNOFF PASS capers_cdr_leak: 32 passed; not applicable: antenna, levels
   release: SIGNOFF PASS capers_cdr_revb: 32 passed; not applicable: antenna, levels
   release: SIGNOFF PASS capers_cdr_fast: 31 passed; not applicable: frozen, antenna, levels
   release: SIGNOFF PASS capers_cdr_fast_leak: 32 passed; not applicable: antenna, levels
   release: SIGNOFF PASS capers_cdr_fast_revb: 32 passed; not applicable: antenna, levels

Every release run exited 0, the last at 17:36. Their record check compared
the figures with the rows that the recorded runs wrote to runs/signoff.csv.

The revision B runs judge the ECO layouts in full: gate-level runs of the
patched testbench on the ECO's synthesized and final netlists (24 of 24,
reset_both with its scan shift included), the seven faults, equivalence of
the final netlist with revision B's synthesized netlist and of that with
revision B's RTL, timing in func and shift at SS, TT and FF, the port
budgets, slew, load and fanout, IR drop, the decks, LVS and the frozen
check against the rebuilt leakage ECO layout (base layers, pins, pin order,
outline, clock tree and the layers M8, M9, V7, V8 and V9: 0 changes). Their
rebuilt check holds revision A's committed LEF equal to revision B's and the
committed revision B models to the rebuilt ones.

2 Revision B
------------

The table compares revision B of the release run with the trial layout's
sign-off run (the same stage routing every touched net whole, run in the
same session before the kept-wire change, on the same start) and with the
leakage ECO layout that both start from. Slack is func mode; the trial
figures of the stage's own timing are those of its metal report.

==============================  ============  ============  ============  ============  ============  ============
figure                          1.125 start   1.125 trial   1.125 rev B   1.25 start    1.25 trial    1.25 rev B
==============================  ============  ============  ============  ============  ============  ============
setup SS                        +9.8 ps       +9.8 ps       +9.8 ps       +9.8 ps       +9.8 ps       +9.8 ps
setup FF                        +350.9 ps     n/r           +350.8 ps     +254.0 ps     n/r           +253.7 ps
hold SS                         +28.1 ps      n/r           +28.1 ps      +26.7 ps      n/r           +26.7 ps
hold FF                         +8.9 ps       +8.9 ps       +8.9 ps       +9.0 ps       +8.8 ps       +8.8 ps
worst lengthened endpoint, SS   n/a           +133.1 ps     +133.8 ps     n/a           +109.1 ps     +109.3 ps
hold on the ECO's paths         n/a           +19.7 ps      +18.9 ps      n/a           +24.2 ps      +23.9 ps
power at TT, own workload       77.54 mW      77.54 mW      77.54 mW      86.05 mW      86.05 mW      86.05 mW
IR drop VDD / VSS               0.83 / 0.91%  0.83 / 0.91%  0.83 / 0.91%  1.01 / 1.13%  1.01 / 1.13%  1.01 / 1.13%
port registers core_clk         28.11 ps      28.11 ps      28.11 ps      12.03 ps      12.06 ps      12.03 ps
clock skew                      53.96 ps      53.94 ps      53.94 ps      47.15 ps      47.12 ps      47.15 ps
own clock slew, SS              62.8 ps       62.8 ps       62.8 ps       67.3 ps       n/r           67.3 ps
signal wire                     277,832 um    277,921 um    277,922 um    285,255 um    285,472 um    285,472 um
masks                           n/a           10            8             n/a           12            12
==============================  ============  ============  ============  ============  ============  ============

Setup at SS and the power are those of the start within 0.01 ps and
0.01 mW, since no worst path passes the ECO's nets. The fast grade's worst
hold path at FF, scan_in[6] to u_regs.set_q[124]/SI, is the start's and
lost 0.18 ps (+8.968 to +8.787 ps); which nearby wire moved it was not
traced. The port registers' figure and the own clock-slew figure equal the
start's within 0.03 ps on both grades, as the clock tree is frozen, and are
release 1.3's.

The own checks ran on both revision B layouts and passed: the layout check
with the used spares held to their wiring (12 and 14 spares, every other
spare still tied), the Vt mix (SLVT 3.6% and 6.6%, RVT 82.8% and 72.3%), the
flow's extraction against the sign-off's, the clock slew at every corner
and mode, the reset-from-X run, and the scan shift through all 16 chains of
revision B's netlist, which first traced every chain of the start's netlist
and found the same 8,375 flops in the same order in each. ``make
metal_equivalence`` proved both ECO netlists equal to revision B's RTL (33 s
at 1.25 GHz), and ``metal_equivalence_bad`` refused the start's netlist.

3 Masks of the respin
---------------------

Each metal or cut layer whose shapes change is a mask of the respin. The
trial changed M2 to M6 and V1 to V5 at 1.125 GHz (ten masks) and M2 to M7
and V1 to V6 at 1.25 GHz (twelve). It routed every touched net again whole,
and at 1.125 GHz M6 and V5 changed for one existing net, _001532_, whose
start wire stays on M1 to M4 and which the trial routed again up to M6. Two changes to the stage were tried on both
grades' release 1.3 bases, each in a side folder (``METAL_DIR``).

Holding the global route to M2 to M5 (``set_routing_layers`` before the
incremental global route) did not hold the touched nets alone. The
incremental route then took every net off M6 and M7, and the detailed
router gave 3,588 nets at 1.125 GHz and 4,092 at 1.25 GHz wires that differ
from the start, all but 17 and 21 of them untouched by the ECO. Every metal
layer from M2 to M7 changed. With the detailed router also limited to M5,
its first pass met 10,153 violations on the existing stacked vias, and the
run was stopped. This plan changes more masks, not fewer, and was left out.

Keeping the wire of each net that only gains pins, and routing again whole
only the nets that lose one (the tie nets of the used groups and the nets
that the join points leave), changed the masks as below. The detailed
router adds the new branches to the kept wires, and it moved no other net.

===========  ======================  ======================  ====================  ====================
grade        trial                   kept wires              worst lengthened      hold after the ECO
                                                             endpoint at SS        (FF and SS)
===========  ======================  ======================  ====================  ====================
1.125 GHz    M2-M6, V1-V5 (10)       M2-M5, V1-V4 (8)        +133.1 -> +133.8 ps   +19.7 -> +18.9 ps
1.25 GHz     M2-M7, V1-V6 (12)       M2-M7, V1-V6 (12)       +109.1 -> +109.3 ps   +24.2 -> +23.9 ps
===========  ======================  ======================  ====================  ====================

At 1.25 GHz the decode AND revb_revision_and_2_0, 47.1 um from the control
spares to the revision term, still runs 20.4 um on M6 and 0.13 um on M7.
M6 changes for it, for revb_revision_and_1_0 and for the new branches of
the kept nets _009965_ and net1418, and M7 and V6 for that 0.13 um alone.
Every lengthened endpoint keeps more than 60 ps at SS and hold is met, so
the kept-wire plan is the stage's setting (eco/settings.tcl,
metal_keep_wires 1, metal_top_layer M7). It saves two masks at 1.125 GHz
and none at 1.25 GHz. The release run's revision B DEFs are byte for byte
those of the trial of this plan. Two more masks at 1.25 GHz hang on the
0.13 um piece of M7, which a layer limit on that one net would take off;
the router's incremental route gives none, and routing the net by hand was
not tried.

4 DRC over the ECO's shapes
---------------------------

The sign-off deck judges 38 of the die's 187 windows, a different set for
each grade. ``make metal_drc`` (scripts/eco_drc.py, eco/drc.mk) ran in the
release run on both grades. It takes every net whose routing differs
between the start and the result DEF, checks that every polygon that
changed in the GDS lies inside their boxes grown by 3 um, and runs the
flow's stock KLayout deck flat over that area of the start and of the
result GDS, with the rules of every changed layer (M1 to M5 and V1 to V4 at
1.125 GHz, M1 to M7 and V1 to V6 at 1.25 GHz). The sign-off writes no list
of its windows, so each window's box is taken from the shapes of its GDS
file in the leakage ECO's sign-off run. The changed shapes fall in these
windows:

===========  ========  ===================================================================
grade        window    changed shapes
===========  ========  ===================================================================
1.125 GHz    11        261 shapes of the clamp-high group (_001530_ to _001532_,
                       revb_clamp_high, _high_same, _low_same, _saturated, spare_lanes_04
                       ties)
1.25 GHz     2         272 shapes of the same group
1.25 GHz     12        16 shapes of _008174_ and _008216_
1.25 GHz     16        98 shapes of net1418, revb_read_load_n, revb_revision_and_2_0 and
                       spare_lanes_01_one
1.25 GHz     19        51 shapes of _010149_, net1418, revb_read_bit0 and
                       revb_revision_and_2_0
===========  ========  ===================================================================

The revision term's nets near y 12 um and the clamp's join near y 26 um lie
in no window on either grade, so only this run judges them.

The markers inside the area, by rule, were as follows. Every rule that
marks there is one that the start's sign-off run lists among those that
stock blocks break and does not judge.

==============  ======================  ======================
rule            1.125 GHz start/result  1.25 GHz start/result
==============  ======================  ======================
M1.S.2          426 / 426               1,012 / 1,012
M4.S.3          4 / 4                   n/a
M4.S.4          4 / 4                   n/a
M4.S.5          80 / 80                 216 / 220
M5.S.5          12 / 12                 16 / 16
V1.S.4          10 / 10                 10 / 10
V2.M3.AUX.2     434 / 434               818 / 818
V4.M5.AUX.2     851 / 851               1,674 / 1,674
V5.M6.AUX.2     n/a                     1,131 / 1,138
V6.M7.AUX.2     n/a                     798 / 798
total           1,821 / 1,821           5,675 / 5,686
==============  ======================  ======================

At 1.125 GHz the result has no new marker. At 1.25 GHz it has 11, all of
stock rules on the ECO's own wires: four M4.S.5 (parallel run length) on
_009959_, revb_revision_and_2_0 and revb_read_load_n, and seven
V5.M6.AUX.2 on each new V5 cut (revb_revision_and_1_0,
revb_revision_and_2_0, _009965_, net1418). The start's sign-off run counts
750 and 3,827 markers of these two rules over the die. None of them is an
ECO fault by the rule of this release, and no marker of a judged rule
appeared; the router's own check over the whole die has 0 violations on
both grades. The trial plan had also given two new V5.M6.AUX.2 markers at
1.125 GHz, on _001532_'s new V5 cuts, which the kept wire leaves out.
``make metal_drc_bad`` planted a 36 nm M3 shape 10 nm from an ECO wire and
was refused by M3.S.1 on both grades. A first bad input of the minimum
18 nm width was not marked by the stock deck's M3 spacing rules at that
gap, which skip gaps at edges shorter than 36 nm.

5 Memory and run count
----------------------

``make signoff`` sampled each run's summed resident memory every second
(scripts/peak_memory.py, a lower bound at that interval). Every recorded
run peaked five to eight minutes in, while its first checks run side by
side at ``-j 6``, and then held 6 to 12 GB.

================================  ===========  ==========  ============
run                               peak         at          run time
================================  ===========  ==========  ============
capers_cdr                        15.84 GB     345 s       2,274 s
capers_cdr_leak                   16.55 GB     334 s       2,392 s
capers_cdr_revb                   17.55 GB     422 s       3,226 s
capers_cdr_fast                   15.70 GB     435 s       2,954 s
capers_cdr_fast_leak              15.96 GB     303 s       2,504 s
capers_cdr_fast_revb              15.25 GB     507 s       2,695 s
capers_cdr --release              10.88 GB     478 s       4,668 s
capers_cdr_leak --release         13.30 GB     1,625 s     4,785 s
capers_cdr_revb --release         13.05 GB     1,762 s     4,455 s
capers_cdr_fast --release         11.92 GB     1,945 s     3,529 s
capers_cdr_fast_leak --release    14.53 GB     1,292 s     3,540 s
capers_cdr_fast_revb --release    12.80 GB     1,403 s     3,621 s
================================  ===========  ==========  ============

The release runs ran at ``-j 3`` and peaked later and lower.

The count was set before the run from a revision B run on the trial layout
(16.37 GB at 432 s): two runs at a time use at most about 35 GB with the own
checks beside them, and three could reach 53 GB on the 47 GB machine.
``SIGNOFF_PARALLEL`` is 2, and the six passed in one go. The release runs
at ``-j 3`` ran beside it, which make signoff does not do. At 14:11, with
two recorded runs five minutes in and two release runs going, free memory
fell to 1.2 GB for about 20 s; nothing was killed (the kernel log holds no
kill of this run). From then on a release run started only while no other
release run was going and no run was younger than 12 minutes. Once make
signoff had ended, the 1.25 GHz grade's three release runs went together
from 16:32 to 16:36, and free memory stayed at 17.0 GB or more. CI passed in
1697 s beside the build, against 1274 s alone in release 1.3; revision B's
full sign-off stays out of it.

6 Findings of the release 1.3 review
------------------------------------

R1 and R2 are traced in the run record "Port registers and VSS drop of
release 1.3", on the release 1.3 and 1.2.1 builds.

R1, the released grade's core_clk port registers at 28.2 ps (15.5 ps in
release 1.2.1). All 32 phase-word registers hang below one clock gate,
u_timing_loop.u_gate_phase.u_icg, and moved from +0.7 to +2.1 ps off the
mean to +27.1 to +28.2 ps, while the other 110 port registers stayed within
-11.8 to +7.9 ps. In release 1.3 the gate sits one buffer deeper, under two
nets that the tree stage's macro taps also load (the clock buffers of
u_accum_y.u_bank1 and u_accum_c.u_bank0, 9.7 and 7.8 ps by the stage's own
estimate). The cause is the tap choice of flow/clocks.tcl, which prices each
macro alone and does not see the port registers below the tapped net. On
placement estimates, both taps off bring the phase words back to +9.1 ps.
The clock-slew repair and the spare groups were ruled out as direct causes.
Two items go to the next base release: price a tap by the offsets it
leaves at the port registers below it, and fail the tree stage when its own
port offset is over the target (it wrote +29.6 ps and went on). Release 1.4
keeps the base, so the figure stays at 28.2 ps (capers_cdr) and 28.1 ps
(capers_cdr_leak and capers_cdr_revb).

R2, the fast grade's VSS drop at 1.13% (0.97% in release 1.2.1). The worst
point is the west end of the VSS rail at y 104.76 between the u_accum_x
banks, fed from the east alone, 3.2 um from its first stack. Its load is the
BUFx12f macro clock buffer of u_accum_x.u_bank0 (55 uA), which the placer
pushed four rows up, onto a busier corner, because u_accum_y's input stage
took the row-end sites. That adds about 0.2 mV. Most of the rise is the rail
end itself: in release 1.2.1 the drop analysis placed the rail's M1 nodes
18 nm off its M2 nodes, and V1 links carried a third of the current, so the
1.2.1 figure at this end was about 1 mV low. The drop is far under its 3%
limit and no fix was made. The item for the next base release is to place
the macro clock buffers beside the first stack of their rail, or give each
rail end a stack of its own.

R3, the own checks' bad inputs. Every own check ran on its bad input on
the six layouts in this run (``own_checks_bad`` behind each sign-off run),
and ``make handoff-bad``, ``handoff_revb-bad``, ``revb_lef_equal_bad``,
``metal_digest_bad``, ``metal_equivalence_bad`` and ``metal_drc_bad`` ran
on both grades. All 120 bad inputs of the run were refused
for their own fault, and none passed:

* on each of the six layouts, the own checks' ten cases: a cell in the
  keep-out, a spare moved, a spare input untied, a spare input on a function
  net, a scan enable cut (1 of 16 chains failed), a reset loop for the
  reset-from-X run, a weak clock buffer, a changed net in the parasitics,
  SLVT over its share, and a LEF pin moved;
* on both revision B layouts, also an unused spare listed as used, and the
  start's chain order with two flops swapped;
* the hand-off's ten damaged copies on revision A and on revision B of both
  grades;
* on both grades, a revision B model run that read another corner's
  libraries, three damaged mask lists, a LEF with one pin moved 1 nm, a
  start with one cell moved by one site (``metal_digest_bad``), the start's
  netlist against revision B's RTL, and the planted M3 spacing fault. A
  result digest with M1 changed as well was listed with M1 among the
  changed layers, as it must be.

7 Hand-off views of revision B
------------------------------

Revision B's views of each grade are in build/handoff/GRADE_revb of the
release build, made by revision A's recipe (``make handoff_revb``) from the
revision B layout, each read back and checked as revision A's are.

==========================  ================================================================
view                        file and check
==========================  ================================================================
layout                      capers_cdr.gds, the ECO's merged GDS
abstract                    capers_cdr.lef, equal byte for byte to revision A's committed
                            LEF of the grade (``revb_lef_equal`` and the sign-off's rebuilt
                            check)
netlists                    capers_cdr.v without and capers_cdr_phys.v with physical cells
constraints                 capers_cdr_func.sdc and capers_cdr_shift.sdc
parasitics                  capers_cdr_ss.spef, _tt.spef and _ff.spef
timing models               capers_cdr_{ss,tt,ff}.lib and capers_cdr_shift_{ss,tt,ff}.lib,
                            each written in a run of its own corner, committed under
                            handoff/revb and handoff/capers_cdr_fast/revb and held equal
                            to the rebuilt ones by the sign-off's rebuilt check
scan chains                 capers_cdr_scan_chains.rpt, the 16 chains of revision A
mask list                   capers_cdr_masks.rpt, from the layer digests of the start and
                            the result (scripts/mask_list.py)
==========================  ================================================================

The models have revision A's pins, directions and arcs, and differ in
their values. The AHB setup arcs on hclk grow by up to 43.1 ps at
1.125 GHz (ahb_hwdata[0] at SS) and 69.8 ps at 1.25 GHz (ahb_haddr[5] at
SS), as those inputs now reach the revision decode and the read value of
bit 0 (integration notes, section 6). The sign-off's port budgets hold on
both revision B layouts.

The mask lists of the release run give the changed layers below. Every
other layer, M1, V0 and all cell layers included, keeps its digest.

===========  ============================================  =====
grade        changed metal and cut layers                  masks
===========  ============================================  =====
1.125 GHz    M2, M3, M4, M5, V1, V2, V3, V4                8
1.25 GHz     M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5,   12
             V6
===========  ============================================  =====

8 Not run or not checked
------------------------

* The flat-timing comparison of the timing models' arcs was not run again
  for release 1.3 or 1.4, for either revision.
* The masks at 1.25 GHz: no plan was found that keeps the decode AND below
  M6, since the router's incremental global route takes no layer limit for
  single nets. Only the two plans of section 3 were tried.
* The 0.18 ps lost on the fast grade's worst hold path at FF was not traced
  to a wire.
* The ECO DRC ran the rule sections of the changed layers only, around the
  changed nets only, and the windows' boxes are derived from the sign-off's
  window files.
* The items of R1 and R2 are for the next base release and were not made;
  the spares' share in R1's tree shape was not separated.
* The memory figures are sampled each second and are lower bounds.
* The stock deck did not mark an 18 nm M3 shape 10 nm from a wire (section
  4). Whether the sign-off's deck marks it was not tried.
