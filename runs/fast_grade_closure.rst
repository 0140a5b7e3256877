.. ============================================================================
.. fast_grade_closure.rst : first layout of the 1.25 GHz grade
.. ============================================================================

========================================================
Run record: first layout of the 1.25 GHz grade at 800 ps
========================================================

The fast grade was built from the frozen RTL with the released flow, changed
only in the core_clk period that the constraints take from the grade::

    make GRADE=capers_cdr_fast THREADS=4 gds leak_gds

on commit 60b2cd7, and signed off with ``signoff run
signoff/capers_cdr_fast.toml`` (commit 60b2cd7, before its hand-off views
were committed). The probe before it (run record "Release 1.1 base layout
at core_clk 800 ps") timed the release 1.1 base layout at 800 ps and found
511 register-to-register endpoints short, by up to 40.4 ps, in u_tone, the
lanes, the rotator and the Godard unit. This run decided that the grade
closes by the flow's own synthesis and repair at 800 ps, with no RTL change.

1 Stages
--------

Synthesis at 800 ps maps more of the logic to LVT than at 888.9 ps and
gives 3,174 more cells. The repair stages then hold setup at the slow
corner from the clock tree on. Each figure below is the flow's own report.
The final stage times the layout on the flow's extraction, which is equal
to the sign-off's (own_parasitics).

===========================  ==================  ===================
figure                       released grade      fast grade
===========================  ==================  ===================
synthesized cells            48,940              52,114
  of them LVT / RVT          15,933 / 33,007     21,987 / 30,127
detailed placement, setup    -14.0 (11)          -0.5 (1)
after repair, setup SS       +46.1               +42.5
after repair, hold FF        +9.6                +9.2
global route, setup SS       +28.1               +25.7
global route overflow        2 tracks            0
final, setup SS              +48.5               +36.2
final, hold FF               +9.4                +9.3
placed cells                 54,140              57,082
SLVT / LVT / RVT (%)         7.0 / 30.9 /        9.4 / 36.4 /
                             62.1                54.1
===========================  ==================  ===================

Setup is in ps, with the failing endpoints in parentheses. Placement
timing uses ideal clocks. The released column is the layout of release 1.1,
read from its build's stage reports. Synthesis for 800 ps leaves the
placed design nearer its period than synthesis for 888.9 ps does, and the
repair stages end at about the same slack in both grades.

2 Sign-off of the base
----------------------

The sign-off of the base layout passed every layout, timing and power
check. It failed the bench, coverage, mutant and gate-level checks on two
bench runs only, whose fault lies in the locked testbench (run record
"Locked testbench at the fast grade's clock ratio"), and the rebuilt and
record checks, which needed the committed views and a recorded run.

=============================  ===================
figure                         sign-off of 60b2cd7
=============================  ===================
setup, func, SS                +36.3 ps
hold, func, FF                 +9.3 ps
setup, shift, SS               +7.73 ns
clock skew                     36.6 ps
port registers from the mean   8.2 ps
static IR drop                 1.79%
power                          86.40 mW
judged DRC markers             0
cell area                      8,411.6 um2
=============================  ===================

3 Squarer stage of u_tone
-------------------------

The worst setup path is the squarer stage, as in the released grade::

   Startpoint: u_tone.operand_s1[17]$_DFF_P_
   Endpoint: u_tone.re_hh_s2[26]$_DFF_P_
                         252.3  252.3   clock network delay (propagated)
                         921.0   data arrival time
                         210.3 1010.3   clock network delay (propagated)
                           8.6  991.9   clock reconvergence pessimism
                                 36.2   slack (MET)

The path holds 17 cells (3 SLVT, 7 LVT, 7 RVT) and 668.7 ps from clock to
the capturing pin. The capture clock arrives 42.0 ps ahead of the launch
clock in the report. The launch latency is derated by 1.05 and the capture
latency by 0.95, so the two leaves differ by 18.9 ps without the derate. The
rest is the derate on about 230 ps of insertion delay, less 8.6 ps of
reconvergence credit.

The plan's first step is to balance the clock-gate branches of this stage.
The clock-tree stage now measures the mean arrival of the registers under
each named gate pair and feeds the capture gate through buffers when it is
early (flow/cts.tcl, grade setting cts_balanced_gates). The fast grade names
u_gate_s1 and u_gate_s2. The two branches were 0.2 ps apart on the tree's
estimate, inside the 10 ps tolerance, so no buffer was inserted, and the
final DEF is byte for byte the same as without the step. On the final
layout, on the flow's extraction at SS, the mean register arrivals are:

====================  ============
gate of u_tone        mean arrival
====================  ============
u_gate_s1             252.7 ps
u_gate_s2             250.7 ps
u_gate_s3             253.4 ps
u_gate_s4             253.3 ps
====================  ============

The branches are level to 2.7 ps. What the path report shows as skew lies
between two leaves inside the branches and in the derate, not between the
gates. The probe read the same on the release 1.1 layout, where 13.3 ps of
the squarer pair's skew is left once the derates are taken out. Useful skew on single leaves was not tried, since no setup path
misses.

4 Leakage ECO
-------------

The leakage ECO ran on the routed base unchanged, with its 10 ps setup
margin (eco/settings.tcl). Its report (build/capers_cdr_fast_leak/reports/
leak.rpt) gives:

=========================  ==========  ==========
figure                     base        ECO
=========================  ==========  ==========
setup WNS SS               +36.2 ps    +9.6 ps
hold WNS FF                +9.3 ps     +9.3 ps
leakage SS                 1.490 mW    1.350 mW
  of it cells, SS          0.588 mW    0.448 mW
leakage TT                 0.982 mW    0.961 mW
  of it cells, TT          0.080 mW    0.059 mW
SLVT / LVT / RVT (%)       9.4 / 36.4  5.7 / 21.7
                           / 54.1      / 72.5
=========================  ==========  ==========

The recovery cost 26.6 ps of setup slack at SS and saved 0.140 mW of cell
leakage at SS (24%) and 0.021 mW at TT (26%). The macros' leakage is
unchanged. The Vt mix holds the 35% SLVT ceiling and the 30% RVT floor.

5 Not run
---------

Useful skew and placement changes were not tried, and the region plan is
unchanged. No RTL change was made, so the squarer split of the plan is not
needed at 800 ps.
