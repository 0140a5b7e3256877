.. ============================================================================
.. release_1_3.rst : release 1.3, spare cells in both grades
.. ============================================================================

=======================
Run record: Release 1.3
=======================

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=6`` ran on a
fresh clone of commit f6381fb, with an empty build folder, an empty HOME
and only PATH, FLOW_HOME, PDK_ROOT, PDK and PYTHON_EXE set. It started at
06:53 and ended at 08:57 with exit 2, for two reasons that the sections
below give: the recorded run of capers_cdr_leak was killed by the kernel's
out-of-memory killer at 07:56, and the own clock-slew check failed on the
spare registers' clocks on all four layouts. Both were dealt with on the
same build, without rebuilding anything:

* ``signoff run signoff/capers_cdr_leak.toml -j 4 --record`` ran again
  alone on the build, and passed.
* The own checks ran again with scripts/clock_slew.tcl of commit 8a960b1,
  which sets the 46 tied spare clock pins aside and counts them. No other
  file of the checkout changed, and no layout stage ran again.

``signoff run --release -j 3`` ran on each configuration once its recorded
run had passed, on the same build, and passed on all four (exit 0). Its
record check compared the figures with the rows that the recorded runs
wrote to runs/signoff.csv.

Release 1.3 is revision A with spare cells in both grades. Against release
1.2.1 it has the spare stage (flow/spares.tcl, specification section 9.3),
a clock-slew repair that judges driver pins, a case analysis that holds the
spare registers' clocks low, a leakage ECO that keeps the cones of the 66
endpoints that revision B lengthens at the base's Vt with at least 60 ps of
setup, and the RTL fix of the run record "Phasor memory write at the end of
a scan". An earlier build of the same run on commit d671afd, without that
fix, failed the gate-level check in reset_both on both grades and was
stopped; the same record gives its lines.

1 Sign-off command
------------------

All four configurations gave SIGNOFF PASS in their recorded runs.

.. code-block:: text

   SIGNOFF PASS capers_cdr: 30 passed; not applicable: frozen, antenna,
                levels, record
   SIGNOFF PASS capers_cdr_fast: 30 passed; not applicable: frozen,
                antenna, levels, record
   SIGNOFF PASS capers_cdr_leak: 31 passed; not applicable: antenna,
                levels, record                       (the run again, alone)
   SIGNOFF PASS capers_cdr_fast_leak: 31 passed; not applicable: antenna,
                levels, record
   release: SIGNOFF PASS capers_cdr: 31 passed; not applicable: frozen,
                antenna, levels
   release: SIGNOFF PASS capers_cdr_fast: 31 passed; not applicable:
                frozen, antenna, levels
   release: SIGNOFF PASS capers_cdr_fast_leak: 32 passed; not applicable:
                antenna, levels
   release: SIGNOFF PASS capers_cdr_leak: 32 passed; not applicable:
                antenna, levels


The killed run had passed lock, rebuilt, size, design, structure and
placement when it was killed; four sign-off runs, two worst-path timing
sessions and a CI run then shared the machine's 47 GB. Its log ends in
``Killed``.

The report lines of the main checks follow, for each grade's base layout
(func mode, slack at SS for setup and at FF for hold).

.. code-block:: text

   capers_cdr
     setup/func/SS               0.04912 ns (at least 0), u_tone.operand_s1[49]$_DFF_P_/QN
                                 to u_tone.im_hl_s2[27]$_DFF_P_/D
     hold/func/FF                0.008932 ns (at least 0), u_tone.power_y_run[47]$_DFF_P_/QN
                                 to u_tone.power_y[49]$_SDFF_PP0_/SI
     drop/VDD                    0.82871 % (at most 3), 5.8 mV at clkbuf_u_accum_c_u_bank1_u_macro (122.472, 103.95)
     drop/VSS                    0.91129 % (at most 3), 6.38 mV at clkbuf_u_accum_x_u_bank0_u_macro (35.478, 104.22)
     total                       77.81 mW on the run test=workload, mode func, corner TT
     port_skew/func/SS/core_clk  0.028152 ns (at most 0.044444), u_timing_loop.phase_y[13]$_SDFF_PP0_/CLK
                                 at 0.2673, mean 0.2391; 0 of 142 port registers over
     port_skew/func/SS/hclk      0.0039999 ns (at most 0.125); 0 of 554 port registers over
     slew/func/TT                36.971 ps (at most 60); 0 of 8393 pins over
   capers_cdr_fast
     setup/func/SS               0.04215 ns (at least 0), u_tone.operand_s1[50]$_DFF_P_/QN
                                 to u_tone.im_hl_s2[27]$_DFF_P_/D
     hold/func/FF                0.008968 ns (at least 0), scan_in[6] to u_regs.set_q[124]$_DFF_P_/SI
     drop/VDD                    1.0063 % (at most 3), 7.04 mV at _065566_ (35.397, 104.49)
     drop/VSS                    1.131 % (at most 3), 7.92 mV at _066257_ (35.397, 104.76)
     total                       86.24 mW on the run test=workload, mode func, corner TT
     port_skew/func/SS/core_clk  0.012037 ns (at most 0.04); 0 of 142 port registers over
     port_skew/func/SS/hclk      0.0040681 ns (at most 0.125); 0 of 555 port registers over
     slew/func/TT                42.474 ps (at most 60); 0 of 8393 pins over

The table gives the main figures of all four. Power is each grade's own
workload at its own period, at TT. Cells are those of the sign-off's
placement check, spares included.

============================  ===============  ===============  ===============  ===============
figure                        capers_cdr       capers_cdr_leak  capers_cdr_fast  capers_cdr_fast
                                                                                 _leak
============================  ===============  ===============  ===============  ===============
core_clk period               888.889 ps       888.889 ps       800 ps           800 ps
setup slack, func, SS         +49.1 ps         +9.8 ps          +42.1 ps         +9.8 ps
hold slack, func, FF          +8.9 ps          +8.9 ps          +9.0 ps          +9.0 ps
setup slack, shift, SS        +7.63 ns         +7.63 ns         +7.73 ns         +7.73 ns
port registers, core_clk      28.2 ps          28.1 ps          12.0 ps          12.0 ps
clock-pin slew, TT            37.0 ps          37.0 ps          42.5 ps          42.5 ps
IR drop, VDD / VSS            0.83% / 0.91%    0.83% / 0.91%    1.01% / 1.13%    1.01% / 1.13%
power, workload               77.81 mW         77.54 mW         86.24 mW         86.05 mW
  of it the macros' views     63.34 mW         63.34 mW         70.27 mW         70.27 mW
leakage, TT                   1.005 mW         0.948 mW         0.999 mW         0.970 mW
cells, synthesized / placed   49,098 / 55,431  49,098 / 55,431  52,247 / 57,882  52,247 / 57,882
cell area                     8,251.2 um2      8,251.2 um2      8,477.2 um2      8,477.2 um2
DRC judged / unjudged         0 / 38,223       0 / 38,223       0 / 39,203       0 / 39,203
bench stream, core_clk        4,527 to 9,211   the same         4,082 to 8,302   the same
                              ns at 888 ps                      ns at 800 ps
============================  ===============  ===============  ===============  ===============

Against release 1.2.1 the base setup rose from +36.4 to +49.1 ps and from
+36.9 to +42.1 ps. The worst paths are again the u_tone squarer's (run
records "Worst timing paths" of both grades). The released grade's core_clk
port registers moved from 15.5 to 28.2 ps off their mean, and the fast
grade's VSS drop from 0.97% to 1.13%. The frozen check of each leakage ECO
passed with no change but the masters.

Coverage, mutants, faults and gate-level runs passed at both grades, with
the RTL of commit 708e30d and the locked bench at each grade's period.

==========================  =============================  =============================
figure                      released grade                 fast grade
==========================  =============================  =============================
bench                       16 of 16                       16 of 16
line and branch coverage    passed, 5 of 5 items           passed, 5 of 5 items
mutants                     passed, survivors 21 and 25    the same
planted faults              4 of 4 caught                  4 of 4 caught
gate-level runs             24 of 24                       24 of 24
==========================  =============================  =============================

2 Own checks
------------

The own checks ran on all four layouts with the sign-off's parasitics of
the same runs. In make signoff they failed on the clock-slew check, and
they ran again as the introduction says.

========================  ========================  ========================
check                     released grade            fast grade
========================  ========================  ========================
layout (38 items)         passed on base and ECO,   passed on base and ECO,
                          58.3% of the free area    59.9% of the free area
                          with spares, lanes        with spares, lanes
                          63.8%, front end 61.9%    63.9%, front end 62.5%
scan shift                16 chains shift after     the same
                          exactly their length
reset to known outputs    no control output         the same, at 800 ps
                          unknown
parasitics                final.spef equal to the   the same, 62,396 nets
                          sign-off's SS, TT and
                          FF, 60,463 nets
clock slew, SS/TT/FF,     62.8 / 53.1 / 48.9 ps,    67.3 / 47.8 / 43.9 ps,
sign-off's parasitics     0 of 10,214 pins over     0 of 9,622 pins over
                          80 ps, 46 spare clocks    80 ps, 46 spare clocks
                          set aside                 set aside
Vt mix, base              SLVT 12.7%, RVT 62.6%     SLVT 11.3%, RVT 54.7%
Vt mix, ECO               SLVT 3.6%, LVT 13.6%,     SLVT 6.6%, LVT 21.1%,
                          RVT 82.8%                 RVT 72.3%
footprint of the LEF      not run (rebuilt check    equal to the released
                          holds it)                 LEF
========================  ========================  ========================

The Vt shares count the 736 LVT spares with the function cells.
The own checks of capers_cdr_leak ran after its recorded run again, on
that run's parasitics.

The layout check counted the spares apart: 54,695 function cells (8,160.7
um2) in the released grade and 57,146 (8,386.6 um2) in the fast grade,
each with 736 spares of 90.5 um2 in 46 groups, 1.33% and 1.27% of the
cells. Every spare input is tied, every output open, every spare fixed,
LVT and where the spare stage put it.

3 Hand-off views and digests
----------------------------

The committed LEFs equal release 1.2.1's, and the committed Liberty models
(d9d8478) equal the ones that this run built, as the rebuilt check found (7
of 7 items in each run). The base digests of both grades were made from
this run's leakage ECO layouts (make metal_digest with METAL_START on the
release build) and equal the ones that the revision B trial used
(commit 140a6a4). The pictures in doc/img were drawn from a local build
whose final DEFs equal this run's.

4 Not run
---------

The own checks' bad inputs, make handoff-bad and the flat-timing comparison
of the model arcs were not run for this release. The revision B
configurations are not in make signoff and were not signed off.
