.. ============================================================================
.. release_1_2.rst : release 1.2, the 1.25 GHz grade beside 1.125 GHz
.. ============================================================================

=======================
Run record: Release 1.2
=======================

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=6`` ran on a
fresh clone of commit 5cec19b, with an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT, PDK and PYTHON_EXE set. It rebuilt both grades side by side from
synthesis to GDS, with their leakage ECOs and hand-off views, ran the
sign-off command on all four configurations, two at a time, and every own
check on all four layouts, in 80 minutes (exit 0). ``signoff run --release
-j 3`` then ran on the four configurations side by side. The RTL is the
frozen one (de5ea5e), with LANES = 5.

1 Sign-off command
------------------

The released grade gave SIGNOFF PASS on both configurations. The fast
grade gave SIGNOFF OPEN on both, with every failing item on the open list
in tb/pending: two runs of the locked testbench at 800 ps, and the
coverage, mutant and gate-level checks that stop on them (run record "The
locked testbench at the 800 ps clock ratio").

.. code-block:: text

   SIGNOFF PASS capers_cdr: 29 passed; not applicable: frozen, antenna,
                levels, faults, record
   SIGNOFF PASS capers_cdr_leak: 30 passed; not applicable: antenna,
                levels, faults, record
   SIGNOFF OPEN capers_cdr_fast (not signed off): 25 passed; open: bench,
                coverage, mutants, gatesim; not applicable: frozen,
                antenna, levels, faults, record
   SIGNOFF OPEN capers_cdr_fast_leak (not signed off): 26 passed; open:
                bench, coverage, mutants, gatesim; not applicable:
                antenna, levels, faults, record
   release: SIGNOFF PASS capers_cdr: 30 passed; not applicable: frozen,
                antenna, levels, faults
   release: SIGNOFF PASS capers_cdr_leak: 31 passed; not applicable:
                antenna, levels, faults
   release: SIGNOFF FAIL capers_cdr_fast (not signed off): 26 passed;
                failed: bench, coverage, mutants, gatesim
   release: SIGNOFF FAIL capers_cdr_fast_leak (not signed off): 27 passed;
                failed: bench, coverage, mutants, gatesim

The release bars allow no open item, so the fast grade's open testbench
items fail there. Every other check of the fast grade passed in the release
run, its record check included, which compared its figures with the rows
that the recorded run wrote to runs/signoff.csv.

The main figures follow. Slacks are the worst of both modes, power is that
of each grade's own workload at its own period, at the typical corner.

============================  ===============  ===============  ===============  ===============
figure                        capers_cdr       capers_cdr_leak  capers_cdr_fast  capers_cdr_fast
                                                                                 _leak
============================  ===============  ===============  ===============  ===============
core_clk period               888.889 ps       888.889 ps       800 ps           800 ps
setup slack, func, SS         +48.5 ps         +9.8 ps          +36.3 ps         +9.9 ps
hold slack, func, FF          +9.4 ps          +9.4 ps          +9.3 ps          +9.3 ps
setup slack, shift, SS        +7.72 ns         +7.72 ns         +7.73 ns         +7.73 ns
clock skew                    26.1 ps          26.1 ps          36.6 ps          36.6 ps
port registers from the mean  15.3 ps          15.3 ps          8.2 ps           8.2 ps
clock-pin slew, TT            33.0 ps          32.9 ps          38.6 ps          38.6 ps
IR drop, VDD / VSS            0.82% / 0.95%    0.82% / 0.94%    0.93% / 1.79%    0.93% / 1.79%
power, workload               77.38 mW         77.24 mW         86.40 mW         86.24 mW
  of it the macros' views     63.15 mW         63.15 mW         70.05 mW         70.05 mW
leakage, TT                   0.968 mW         0.948 mW         0.996 mW         0.971 mW
cells, synthesized / placed   48,940 / 54,140  48,940 / 54,140  52,114 / 57,082  52,114 / 57,082
cell area                     8,103.1 um2      8,103.1 um2      8,411.6 um2      8,411.6 um2
DRC judged / unjudged         0 / 38,493       0 / 38,493       0 / 38,676       0 / 38,676
============================  ===============  ===============  ===============  ===============

The released grade's figures equal release 1.1's, and its final DEF is byte
for byte that of release 1.1: the constraints now take the core_clk period
from the grade, and the released grade's netlist and layout come out
unchanged. Each ECO's frozen check passed all 24 items, and the rebuilt
check passed 7 of 7 in all four: the committed LEF and six timing models of
each grade equal those built from its ECO. The ECO cost the fast grade 26.4
ps of setup slack at SS and saved 0.025 mW of leakage at TT in the
sign-off's power figure, and 0.140 mW of cell leakage at SS in its own
report (run record "First layout of the 1.25 GHz grade at 800 ps").

The fast grade's VSS drop is about twice the released grade's. Its worst
point is in both grades the short rows between the register files at the
top edge (x about 71 um, y 103.7 um), where a macro clock buffer sits, and
the drop there rose from 6.5 mV to 12.6 mV with the fast grade's higher
clock power and macro estimates. It stays under the 3% limit; the grid was
not changed.

2 Own checks
------------

Every own check passed on all four layouts. make signoff ran each on the
layout with the sign-off's own parasitics of the same run.

========================  ========================  ========================
check                     released grade            fast grade
========================  ========================  ========================
layout (27 items)         passed on base and ECO,   passed on base and ECO,
                          57.2% of the free area,   59.4% of the free area,
                          lanes 63.1%, control      lanes 64.4%, front end
                          59.5%                     61.6%
scan shift                16 chains shift after     the same
                          exactly their length
reset to known outputs    no control output         the same, at 800 ps
                          unknown, both hready
                          wirings
parasitics                final.spef and the        the same, 62,251 nets
                          hand-off SPEF equal to
                          the sign-off's SS, TT
                          and FF, 59,811 nets
clock slew, SS/TT/FF,     62.6 / 43.4 / 37.0 ps,    62.4 / 45.8 / 41.8 ps,
sign-off's parasitics     0 of 10,124 pins over     0 of 10,154 pins over
                          80 ps, both modes         80 ps, both modes
Vt mix, base              SLVT 7.0%, RVT 62.1%      SLVT 9.4%, RVT 54.1%
Vt mix, ECO               SLVT 3.9%, LVT 16.9%,     SLVT 5.7%, LVT 21.7%,
                          RVT 79.1%                 RVT 72.5%
footprint of the LEF      not run (rebuilt check    equal to the released
                          holds it)                 LEF: outline, 241 pins,
                                                    keep-out on 23 layers
========================  ========================  ========================

Each own check was seen to refuse a bad input with ``make
GRADE=capers_cdr_fast own_checks_bad`` on the fast grade's base layout of
the same flow, built in the development checkout at 84c750d with the
sign-off SPEF of its run at 60b2cd7: a chain with scan enable tied low, a
reset loop, a clock buffer weakened (65 pins over 80 ps, worst 304.4 ps), a
SPEF with one net changed, 40% SLVT, and a LEF with phase_valid moved by
one track.

3 Hand-off views
----------------

``make handoff`` built every view of both grades from their ECO databases,
and every read-back check passed. The hand-off SPEF of each grade is the
flow's extraction, equal to the sign-off's SPEF of each corner. The figures
of both grades are in the hand-off datasheet.

4 Continuous integration
------------------------

``.ci/run`` passed on a clean clone of 0efff65 in 838 s, with 12 steps: the
released grade's function, mutant, scan, placement, equivalence, early
sign-off and layout steps, then the lock of the other three configurations
with the check of design_fast.json and its bad copy, and the fast grade's
placement, equivalence, early sign-off and layout check. It passed again
with the same 12 steps on a clean clone of ca2af25, the commit that
records this release, in 993 s.

5 Not checked
-------------

The sign-off DRC ran on 38 of the die's 187 windows. The macros' power in
the IR analysis rests on the specification's estimates, scaled with the
clock in the fast grade. The fast grade has no coverage or mutant figure,
since both checks stop on the two open testbench runs.
