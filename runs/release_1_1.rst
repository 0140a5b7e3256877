.. ============================================================================
.. release_1_1.rst : release 1.1, clock slew and grid corrected
.. ============================================================================

=======================
Run record: Release 1.1
=======================

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=12`` ran on a
fresh clone of commit 743014e, with an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT, PDK and PYTHON_EXE set. It rebuilt the base layout from synthesis
to GDS, the leakage ECO and the hand-off views, ran the sign-off command on
both configurations and every own check on both layouts, in 72 minutes.
``signoff run --release -j 5`` then ran on both configurations, side by side.
The RTL is the frozen one (de5ea5e), with LANES = 5.

1 Sign-off command
------------------

Both configurations gave SIGNOFF PASS in the recorded run and in the
release run, whose record check compared 21 figures of each with
runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS capers_cdr: 29 passed; not applicable: frozen, antenna,
                levels, faults, record
   SIGNOFF PASS capers_cdr_leak: 30 passed; not applicable: antenna,
                levels, faults, record
   release: SIGNOFF PASS capers_cdr: 30 passed; not applicable: frozen,
                antenna, levels, faults
   release: SIGNOFF PASS capers_cdr_leak: 31 passed; not applicable:
                antenna, levels, faults

The main figures follow, against release 1.0. Slacks are the worst of both
modes.

============================  ===================  ===================  ===================
figure                        capers_cdr           capers_cdr_leak      release 1.0, ECO
============================  ===================  ===================  ===================
setup slack, func, SS         +48.5 ps             +9.8 ps              +14.3 ps
hold slack, func, FF          +9.4 ps              +9.4 ps              +9.8 ps
setup slack, shift, SS        +7.72 ns             +7.72 ns             +7.72 ns
clock skew                    26.1 ps              26.1 ps              29.6 ps
port registers from the mean  15.3 ps              15.3 ps              11.0 ps
clock-pin slew, TT            33.0 ps              32.9 ps              34.4 ps
IR drop, VDD / VSS            0.82% / 0.95%        0.82% / 0.94%        0.90% / 1.20%
power, workload               77.38 mW             77.24 mW             77.30 mW
leakage, TT                   0.968 mW             0.948 mW             0.950 mW
cells, synthesized / placed   48,940 / 54,140      48,940 / 54,140      48,940 / 54,255
cell area                     8,103.1 um2          8,103.1 um2          8,121.6 um2
DRC judged / unjudged         0 / 38,493           0 / 38,493           0 / 20,751
============================  ===================  ===================  ===================

The ECO's frozen check passed all 24 items, and the rebuilt check passed 7
of 7 in both: the committed LEF, the three functional models and the three
scan shift models equal those built from the ECO. The unjudged markers rose
with the restored M7 to M8 arrays (run record "Stock markers of rule
V7.M8.AUX.2", section 7). Setup after the ECO fell by 4.5 ps, since the ECO
swaps down to its own 10 ps margin on the flow's timing.

2 Own checks
------------

Every own check passed on both layouts.

========================  =======================  =======================
check                     base                     ECO
========================  =======================  =======================
layout (27 items)         passed, utilization      passed, the same
                          57.2% of the free area   placement
scan shift                16 chains shift after    the same
                          exactly their length
reset to known outputs    no control output        the same
                          unknown (both hready
                          wirings)
parasitics                final.spef equal to the  the ECO's final.spef and
                          sign-off's SS, TT, FF    the hand-off SPEF equal
                          (59,811 nets)            to the sign-off's
clock slew, SS/TT/FF,     62.6 / 43.4 / 37.0 ps,   the same
sign-off's parasitics     0 of 10,124 pins over
                          80 ps, both modes
Vt mix                    SLVT 7.0%, LVT 30.9%,    SLVT 3.9%, LVT 16.9%,
                          RVT 62.1%                RVT 79.1%, floor 30%
                                                   met
========================  =======================  =======================

Each own check was seen to refuse a bad input with ``make own_checks_bad``
on the same layout, built separately from commit 743014e's flow in another
checkout, with the sign-off SPEF of an earlier run of that layout: a chain
with scan enable tied low, a reset loop, a clock buffer weakened to BUFx2
(36 pins over 80 ps, worst 171.0 ps), a SPEF with one net's capacitance
raised by 10%, and 40% SLVT.

3 Hand-off views
----------------

``make handoff`` built every view from the ECO's database and every
read-back check passed, the three new scan shift models included (setup
and hold arcs at every scan_in). The hand-off SPEF is the flow's
extraction, equal to the sign-off's SPEF of each corner. The figures are in
the hand-off datasheet.

4 Not checked
-------------

The sign-off DRC ran on 38 of the die's 187 windows. The macros' power in
the IR analysis rests on the specification's estimates. The worst-path
tables (runs/worst_paths.rst) were not regenerated from this run and still
describe release 1.0.
