.. ============================================================================
.. release_1_2_1.rst : release 1.2.1, both grades signed off
.. ============================================================================

=========================
Run record: Release 1.2.1
=========================

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=6`` ran on a
fresh clone of commit 668ea86, with an empty build folder, an empty HOME
and only PATH, FLOW_HOME, PDK_ROOT, PDK and PYTHON_EXE set. It rebuilt both
grades side by side from synthesis to GDS, with their leakage ECOs and
hand-off views, ran the sign-off command on all four configurations, two
at a time, and every own check on all four layouts, in 93 minutes (exit 0).
``signoff run --release -j 3`` ran on the four configurations side by side,
on the same build, once their recorded runs had passed, while the own
checks of the leakage ECOs were still running.

Release 1.2.1 differs from release 1.2 in three ways. The testbench carries
the clock-ratio correction (run record "The testbench's clock-ratio
patch"), so both grades' bench runs use 888 and 800 ps and predict the
release of a minimum core reset from both counts. The power grid adds a
strap of the missing net where a macro halo cuts one strap of an M5 pair
(run record "VSS drop at the register files' short rows"). The leakage ECO
skips port points of a failing path, which the fast grade's ECO met after
the grid change. The RTL is the frozen one (de5ea5e), with LANES = 5.

1 Sign-off command
------------------

All four configurations gave SIGNOFF PASS, and ``--release`` passed on all
four.

.. code-block:: text

   SIGNOFF PASS capers_cdr: 30 passed; not applicable: frozen, antenna,
                levels, record
   SIGNOFF PASS capers_cdr_leak: 31 passed; not applicable: antenna,
                levels, record
   SIGNOFF PASS capers_cdr_fast: 30 passed; not applicable: frozen,
                antenna, levels, record
   SIGNOFF PASS capers_cdr_fast_leak: 31 passed; not applicable: antenna,
                levels, record
   release: SIGNOFF PASS capers_cdr: 31 passed; not applicable: frozen,
                antenna, levels
   release: SIGNOFF PASS capers_cdr_leak: 32 passed; not applicable:
                antenna, levels
   release: SIGNOFF PASS capers_cdr_fast: 31 passed; not applicable:
                frozen, antenna, levels
   release: SIGNOFF PASS capers_cdr_fast_leak: 32 passed; not applicable:
                antenna, levels

Each ``--release`` run took 62 to 65 minutes and exited 0. Its record check
compared the figures with the rows that the recorded run wrote to
runs/signoff.csv.

The report lines of the main checks follow, for the base layout of each
grade (func mode, slack at SS for setup and at FF for hold).

.. code-block:: text

   capers_cdr
     setup/func/SS               0.036433 ns (at least 0), u_search.u_lane_0.u_lane.phasor_s1[10]$_DFF_P_/QN
                                 to u_search.u_lane_0.u_lane.re_im_low_s2[19]$_DFF_P_/D
     hold/func/FF                0.009609 ns (at least 0), u_search.u_lane_2.u_lane.phasor_s1[8]$_DFF_P_/QN
                                 to u_search.u_lane_2.u_lane.phasor_s1[6]$_DFF_P_/SI
     drop/VDD                    0.819 % (at most 3), 5.73 mV at clkbuf_u_accum_c_u_bank1_u_macro (122.472, 103.95)
     drop/VSS                    0.89171 % (at most 3), 6.24 mV at _091489_ (35.37, 103.68)
     total                       77.61 mW on the run test=workload, mode func, corner TT
     port_skew/func/SS/core_clk  0.015543 ns (at most 0.044444), u_timing_loop.phase_valid$_SDFF_PP0_/CLK
                                 at 0.2529, mean 0.2374; 0 of 143 port registers over
     port_skew/func/SS/hclk      0.0040635 ns (at most 0.125), u_regs.ahb_hrdata[5]$_SDFFE_PP0P_/CLK
                                 at 0.1691, mean 0.1651; 0 of 555 port registers over
     slew/func/TT                32.889 ps (at most 60), u_rotator.window_c[4]$_SDFFE_PP1P_/CLK; 0 of 8393 pins over
   capers_cdr_fast
     setup/func/SS               0.036927 ns (at least 0), u_tone.operand_s1[17]$_DFF_P_/QN
                                 to u_tone.re_hh_s2[26]$_DFF_P_/D
     hold/func/FF                0.008752 ns (at least 0), u_search.u_lane_0.u_lane.imag_s4[12]$_DFF_P_/QN
                                 to u_search.u_lane_0.u_lane.tone_re_s5[2]$_DFF_P_/SI
     drop/VDD                    0.93657 % (at most 3), 6.56 mV at clkbuf_u_accum_x_u_bank0_u_macro (35.478, 103.95)
     drop/VSS                    0.96643 % (at most 3), 6.77 mV at clkbuf_u_accum_c_u_bank1_u_macro (122.472, 103.68)
     total                       86.69 mW on the run test=workload, mode func, corner TT
     port_skew/func/SS/core_clk  0.0085184 ns (at most 0.04), u_pol_loop.pending_coef_q[1]$_DFF_P_/CLK
                                 at 0.2251, mean 0.2336; 0 of 143 port registers over
     port_skew/func/SS/hclk      0.0024153 ns (at most 0.125), u_regs.pol_shift_q[3]$_SDFFE_PP0P_/CLK
                                 at 0.183, mean 0.1806; 0 of 555 port registers over
     slew/func/TT                38.627 ps (at most 60), u_rotator.window_s[5]$_SDFFE_PP0P_/CLK; 0 of 8393 pins over

The table gives the main figures of all four. Slacks are the worst of both
modes, power is that of each grade's own workload at its own period, at
the typical corner, and port registers gives the worst offset of a port
register's clock arrival from the mean at SS.

============================  ===============  ===============  ===============  ===============
figure                        capers_cdr       capers_cdr_leak  capers_cdr_fast  capers_cdr_fast
                                                                                 _leak
============================  ===============  ===============  ===============  ===============
core_clk period               888.889 ps       888.889 ps       800 ps           800 ps
setup slack, func, SS         +36.4 ps         +9.7 ps          +36.9 ps         +9.6 ps
hold slack, func, FF          +9.6 ps          +9.4 ps          +8.8 ps          +8.9 ps
setup slack, shift, SS        +7.74 ns         +7.74 ns         +7.74 ns         +7.74 ns
port registers, core_clk      15.5 ps          15.6 ps          8.5 ps           8.6 ps
port registers, hclk          4.1 ps           4.1 ps           2.4 ps           2.4 ps
clock-pin slew, TT            32.9 ps          32.8 ps          38.6 ps          38.5 ps
IR drop, VDD / VSS            0.82% / 0.89%    0.82% / 0.89%    0.94% / 0.97%    0.93% / 0.97%
power, workload               77.61 mW         77.48 mW         86.69 mW         86.52 mW
  of it the macros' views     63.33 mW         63.33 mW         70.27 mW         70.27 mW
leakage, TT                   0.966 mW         0.948 mW         0.995 mW         0.970 mW
cells, synthesized / placed   48,940 / 54,149  48,940 / 54,149  52,114 / 57,076  52,114 / 57,076
cell area                     8,098.5 um2      8,098.5 um2      8,409.8 um2      8,409.8 um2
DRC judged / unjudged         0 / 38,705       0 / 38,705       0 / 39,458       0 / 39,458
bench stream, core_clk        4,527 to 9,211   the same         4,082 to 8,302   the same
                              ns at 888 ps                      ns at 800 ps
============================  ===============  ===============  ===============  ===============

Against release 1.2, the released grade's base lost 12.1 ps of setup, now
on a lane path, while its placement and clock tree are those of release
1.2. The added straps changed global routing and the repair after it. Its
ECO ends at its own 10 ps margin as before. The fast grade's VSS drop fell
from 1.79% to 0.97%, and the released grade's from 0.95% to 0.89%. The
bench streams are shorter than release 1.2's (4,546 to 9,252 ns and 4,102
to 8,343 ns) because the bench's core_clk is now 888 and 800 ps, not 892
and 804.

Coverage and mutants ran on both grades, with the same RTL and bench at
each grade's period.

==========================  =============================  =============================
figure                      released grade                 fast grade
==========================  =============================  =============================
line coverage               100%, 1018 of 1018             100%, 1018 of 1018
branch coverage             100%, 371 of 371               100%, 371 of 371
mutants, all (bar 85%)      93.3%, 28 of 30                93.3%, 28 of 30
mutants, control (bar 70%)  100%, 20 of 20, 1 proved       100%, 20 of 20, 1 proved
                            equivalent                     equivalent
survivors                   21 and 25 (proved equivalent   the same
                            in their own run record)
planted faults              4 of 4 caught                  4 of 4 caught
gate-level runs             24 of 24                       24 of 24
==========================  =============================  =============================

The four planted faults failed the bench at both grades. The bench's own
pair failed at 888 ps with ``core reset released at cycle 3888, not at
3889`` and ``3890, not at 3889``, and at 800 ps with ``4059, not at 4060``
and ``4061, not at 4060``.

2 Own checks
------------

Every own check passed on all four layouts. make signoff ran each on the
layout with the sign-off's own parasitics of the same run.

========================  ========================  ========================
check                     released grade            fast grade
========================  ========================  ========================
layout (27 items)         passed on base and ECO,   passed on base and ECO,
                          57.2% of the free area,   59.4% of the free area,
                          lanes 63.0%, front end    lanes 64.4%, front end
                          61.2%, control 59.5%      61.7%, macro band 57.6%
scan shift                16 chains shift after     the same
                          exactly their length
reset to known outputs    no control output         the same, at 800 ps
                          unknown
parasitics                final.spef and the        the same, 62,245 nets
                          hand-off SPEF equal to
                          the sign-off's SS, TT
                          and FF, 59,820 nets
clock slew, SS/TT/FF,     62.6 / 43.4 / 37.2 ps,    62.3 / 46.0 / 42.0 ps,
sign-off's parasitics     0 of 10,124 pins over     0 of 10,154 pins over
                          80 ps                     80 ps
Vt mix, base              SLVT 6.8%, RVT 62.3%      SLVT 9.3%, RVT 54.2%
Vt mix, ECO               SLVT 4.0%, LVT 18.0%,     SLVT 5.7%, LVT 21.3%,
                          RVT 78.0%                 RVT 72.9%
footprint of the LEF      not run (rebuilt check    equal to the released
                          holds it)                 LEF
========================  ========================  ========================

The own checks' bad inputs were not run again for this release. They were
last seen refused on the fast grade's layout for release 1.2.

3 Pictures
----------

The pictures of both grades in doc/img were drawn from this run's base
layouts (make views). The fast grade's seven macros stand where the
released grade's do, with the same orientation, and its 1,130 PINS lines
and the 1,769 connected macro pins are equal to the released grade's,
which a script compared on the two final DEFs. Neither grade has a
global-route cell at 100%. The fast grade's worst is 78%, over
u_accum_c.u_bank0, with 14 cells at 70% or more. The released grade's
worst is 95% at the phasor memory's west pin edge (x 133.95, y 40.5 um),
where release 1.2 had 88%; the added VDD strap at x 134.916 runs there, and
the router left no violation. The fast clock tree has 521 core_clk taps
spread over the whole die (x 0.4 to 167.0 um, y 0.9 to 104.1 um), with a
mean tap-to-sink distance of 4.0 um against the released grade's 550 taps
and 3.7 um. Its tree is one level deeper (7 against 6). The 13 macro clock
pins have the same taps in both grades.

4 Hand-off views
----------------

``make handoff`` built every view of both grades from their ECO databases,
and every read-back check passed. The rebuilt check passed 7 of 7 in all
four configurations. The committed Liberty models were rebuilt for this
release at commit 796b5f9, from the same flow, because the grid change
moved the routing of both grades. The LEFs are unchanged.

5 Continuous integration
------------------------

``.ci/run`` passed on a clean clone of f48a31a in 1,067 s, with 13 steps,
after the testbench patch tooling was removed and before the grid change.
It passed again with the same 13 steps on a clean clone of 169c761, which
holds this release and its records, in 1,107 s.

6 Not run
---------

The sign-off DRC ran on 38 of the die's 187 windows. The macros' power in
the IR analysis rests on the specification's estimates, scaled with the
clock in the fast grade, so power and drop are estimates. The own checks'
bad inputs were not run on these layouts. The netlists ran in the bench at
their own grade's period only. The worst-path tables (runs/worst_paths.rst
and runs/worst_paths_fast.rst) still come from the release 1.2 run and were
not regenerated.
