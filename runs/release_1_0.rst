.. ============================================================================
.. release_1_0.rst : release 1.0, base and leakage ECO signed off
.. ============================================================================

=======================
Run record: Release 1.0
=======================

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=12`` ran on a
fresh clone of commit 25e1c89, with an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT, PDK and PYTHON_EXE set. It rebuilt the base layout from synthesis
to GDS, the leakage ECO on it and the hand-off views, ran the sign-off
command on both configurations, and ran every own check on both layouts.
``signoff run --release`` then ran on both configurations against the
record that the first run wrote. The RTL is the frozen one (de5ea5e), with
LANES = 5. The whole make target took 64.5 minutes, and the two release runs, side by
side at five cores each, 35 minutes.

1 Sign-off command
------------------

Both configurations gave SIGNOFF PASS in the recorded run and in the
release run (``signoff run signoff/NAME.toml --release -j 5``), whose record
check compared 21 figures of each with runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS capers_cdr: 29 passed; not applicable: frozen, antenna,
                levels, faults, record
   SIGNOFF PASS capers_cdr_leak: 30 passed; not applicable: antenna,
                levels, faults, record
   release: SIGNOFF PASS capers_cdr: 30 passed; not applicable: frozen,
                antenna, levels, faults
   release: SIGNOFF PASS capers_cdr_leak: 31 passed; not applicable:
                antenna, levels, faults

The main figures follow. Slacks are the worst of both modes.

============================  ===================  ===================
figure                        capers_cdr           capers_cdr_leak
============================  ===================  ===================
setup slack, func, SS         +49.7 ps             +14.3 ps
hold slack, func, FF          +9.8 ps              +9.8 ps
setup slack, shift, SS        +7.72 ns             +7.72 ns
clock skew                    29.6 ps              29.6 ps
port registers from the mean  11.0 ps              11.0 ps
clock-pin slew, TT            34.4 ps              34.4 ps
IR drop, VDD / VSS            0.90% / 1.20%        0.90% / 1.20%
power, workload               77.42 mW             77.30 mW
leakage, TT                   0.968 mW             0.950 mW
cells, synthesized / placed   48,940 / 54,255      48,940 / 54,255
cell area                     8,121.6 um2          8,121.6 um2
cells swapped from the base   n/a                  9,369
DRC judged / unjudged         0 / 20,751           0 / 20,751
loop latency                  155 (64 P + 27)      155 (64 P + 27)
============================  ===================  ===================

The ECO's frozen check passed all 24 items: no cell added, removed or
moved, the clock tree, pins, pin order and outline unchanged, and no wire,
via or fill changed on M1 to M9. The rebuilt check passed 4 of 4 in both:
the committed LEF and timing models equal those built from the ECO.

2 Own checks
------------

Every own check passed on both layouts.

========================  =======================  =======================
check                     base                     ECO
========================  =======================  =======================
layout (27 items)         passed; densities:       passed, the same
                          front end 61.3%, lanes   placement
                          63.2%, tone 54.8%,
                          control 59.5%, macro
                          band 53.1%
scan shift                16 chains shift after    the same
                          exactly their length
reset to known outputs    no control output        the same
                          unknown (both hready
                          wirings)
clock slew, SS/TT/FF      78.3 / 55.1 / 43.9 ps,   78.3 / 55.1 / 43.9 ps
                          0 of 10,124 pins over
                          80 ps
Vt mix                    SLVT 6.6%, LVT 30.0%,    SLVT 4.0%, LVT 16.9%,
                          RVT 63.4%                RVT 79.1%, floor 30%
                                                   met
========================  =======================  =======================

3 Hand-off views
----------------

``make handoff`` built every view from the ECO's database and every
read-back check passed: the LEF against the routed DEF (239 signal pins,
VDD and VSS on M8 and M9, no obstruction in the keep-out), the netlists,
the constraints of both modes (every port's slack within 0.01 ps in
OpenSTA), and the three timing models (clock-to-output falling from SS to
FF). The figures are in the hand-off datasheet, section 2.5.

4 What changed since the clean checkout of f0a9d63
--------------------------------------------------

=============================  =================  =================
figure                         f0a9d63            release, base
=============================  =================  =================
setup slack, func, SS          +30.0 ps           +49.7 ps
hold slack, func, FF           +8.7 ps            +9.8 ps
clock skew                     53.7 ps            29.6 ps
control region density         68.2%              59.5%
V7.M8.AUX.2 markers            17,913             489
IR drop, VSS                   1.16%              1.20%
RVT share                      68.6%              63.4% (79.1% ECO)
placed cells                   54,176             54,255
=============================  =================  =================

The control region was capped during global placement (run record "Control
region over its density ceiling"), setup was repaired to 35 ps after the
tree and 25 ps at global routing (commit d288f1f), and the M7 to M8 cuts
moved onto M8 tabs (run record "Stock DRC markers of rule V7.M8.AUX.2").

5 Not checked
-------------

The sign-off DRC ran on 38 of the die's 187 windows. The macros' power in
the IR analysis rests on the specification's estimates. Hold inside the
block was not timed flat with a top level.

6 Erratum
---------

The clock slew of section 2 (78.3 / 55.1 / 43.9 ps at SS / TT / FF, no pin
over 80 ps) came from the wrong parasitics. The own check then extracted
the layout itself with no cut resistances, so every via was a short. On the
sign-off's parasitics of this same run the layout had 81.7 / 59.3 / 48.8 ps,
and four pins over 80 ps at SS in both modes, the worst at
clkbuf_u_accum_c_u_bank0_u_macro/A. The flow's own final report of the run
(final_limits.rpt) had listed the same four pins. Release 1.0 therefore
broke the specification's clock-path slew limit at the slow corner. The run
record "Clock-path slew on the sign-off's parasitics" gives the three
extractions, the cause and the fix, which release 1.1 carries.
