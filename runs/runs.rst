.. ============================================================================
.. runs.rst : table of the layout runs
.. ============================================================================

===========
Layout runs
===========

Each run that decided something has a record of its own in this folder. The
table below gives, for each, the last stage that it reached and its figures
there. Setup is at the slow corner (SS) and hold at the fast corner (FF),
both in ps. Up to detailed placement the clocks are ideal and hold is read at
the slow corner. Area is the cell and macro area that the flow reports, in
um2. Overflow is that of global routing, in gcell edges, and DRC is the
router's count (R) or the sign-off deck's count of judged markers (S).

=======================  ========================  ==============  =========  ======  =========  ========  =======  ======
Run                      Record                    Stage reached   WNS        TNS     hold       overflow  DRC      area
=======================  ========================  ==============  =========  ======  =========  ========  =======  ======
LANES = 4                trial_lanes               6_dpl           -12.3      n/a     n/a        n/a       n/a      n/a
LANES = 5                trial_lanes               6_dpl           +3.6       n/a     n/a        n/a       n/a      n/a
LANES = 6                trial_lanes               6_dpl           -2.6       n/a     n/a        n/a       n/a      n/a
placement, LANES = 5                               6_dpl           -22.1      -79.8   -7.7       n/a       n/a      10,765
macro taps, first try    cts_macro_clocks          7_cts           -84.4      -3,042  -291.0     n/a       n/a      n/a
macro taps timed         cts_macro_clocks          7_cts           -38.9      -654.4  -45.5      n/a       n/a      n/a
no adjustment            grt_layer_adjustments     9_grt           +25.0      0       +10.2      0         n/a      11,139
M2 0.50, M3 0.30, 0.15   grt_layer_adjustments     9_grt           +39.9      0       +10.2      5         n/a      n/r
M2 0.30, M3 0.20, 0.10   grt_layer_adjustments     9_grt           +14.5      0       +10.2      1         n/a      n/r
M3, M5, M7 0.20          grt_layer_adjustments     GDS             +22.3      0       +6.3       0         0 (R)    11,133
taps widened, aim 64 ps  signoff_first_layout      sign-off        +72.9      0       +8.0       0         151 (S)  11,200
port buffers, scan_en    signoff_first_layout      sign-off, part  +28.9      0       +10.0      0         n/r      n/r
same flow, current RTL   signoff_first_layout      sign-off        +24.0      0       +7.0       0         143 (S)  11,127
grid with M7 straps      power_grid                sign-off, part  +30.0      0       +8.7       0         0 (S)    11,116
clean checkout f0a9d63   signoff_clean_checkout    sign-off PASS   +30.0      0       +8.7       0         0 (S)    11,051
control region cap       control_density           sign-off        +29.5      0       +9.5       0         0 (S)    11,077
leakage ECO on the cap   leakage_eco               sign-off        +15.4      0       +9.5       0         0 (S)    11,077
repair margins 35, 25    (commit d288f1f)          sign-off, part  +51.7      0       +9.8       0         n/r      n/r
M8 tabs, trial           stock_drc_markers         sign-off, part  +15.1 (F)  0       +10.3 (F)  0         0 (S)    n/r
release 1.0, base        release_1_0               sign-off PASS   +49.7      0       +9.8       0         0 (S)    11,082
release 1.0, ECO         release_1_0               sign-off PASS   +14.3      0       +9.8       0         0 (S)    11,082
new taps, arrays         clock_slew_parasitics     sign-off, part  +48.5      0       +9.4       0         0 (S)    n/r
release 1.1, base        release_1_1               sign-off PASS   +48.5      0       +9.4       0         0 (S)    11,064
release 1.1, ECO         release_1_1               sign-off PASS   +9.8       0       +9.4       0         0 (S)    11,064
release 1.1 at 800 ps    fast_grade_probe          timing, 800 ps  -40.4      -6,993  +9.4       n/a       n/a      n/a
fast grade, first run    fast_grade_closure        sign-off, 800   +36.3      0       +9.3       0         0 (S)    11,372
fast grade, first ECO    fast_grade_closure        sign-off, 800   +9.9       0       +9.3       0         0 (S)    11,372
release 1.2, base        release_1_2               sign-off PASS   +48.5      0       +9.4       0         0 (S)    11,064
release 1.2, ECO         release_1_2               sign-off PASS   +9.8       0       +9.4       0         0 (S)    11,064
release 1.2, fast base   release_1_2               sign-off OPEN   +36.3      0       +9.3       0         0 (S)    11,372
release 1.2, fast ECO    release_1_2               sign-off OPEN   +9.9       0       +9.3       0         0 (S)    11,372
cases at both ratios     cases_clock_ratios        bench, mutants  n/a        n/a     n/a        n/a       n/a      n/a
bench patch, 4 configs   bench_clock_ratio_patch   gatesim         n/a        n/a     n/a        n/a       n/a      n/a
halo strap pairs         vss_drop                  sign-off, part  +36.4      0       +9.6       0         0 (S)    11,059
halo strap pairs, fast   vss_drop                  sign-off, part  +36.9      0       +8.8       0         0 (S)    11,370
release 1.2.1, base      release_1_2_1             sign-off PASS   +36.4      0       +9.6       0         0 (S)    11,059
release 1.2.1, ECO       release_1_2_1             sign-off PASS   +9.7       0       +9.4       0         0 (S)    11,059
release 1.2.1, fast      release_1_2_1             sign-off PASS   +36.9      0       +8.8       0         0 (S)    11,370
release 1.2.1, fast ECO  release_1_2_1             sign-off PASS   +9.6       0       +8.9       0         0 (S)    11,370
revision B trial ECO     revb_trial_eco            metal ECO       +9.5 (F)   0       +8.6 (F)   n/a       0 (R)    n/r
1.3 first build, base    scan_exit_write           sign-off FAIL   n/r        n/r     n/r        n/r       n/r      n/r
release 1.3, base        release_1_3               sign-off PASS   +49.1      0       +8.9       0         0 (S)    11,212
release 1.3, ECO         release_1_3               sign-off PASS   +9.8       0       +8.9       0         0 (S)    11,212
release 1.3, fast        release_1_3               sign-off PASS   +42.1      0       +9.0       0         0 (S)    11,438
release 1.3, fast ECO    release_1_3               sign-off PASS   +9.8       0       +9.0       0         0 (S)    11,438
1.3 ports and drop       base_findings_1_3         timer reading   n/a        n/a     n/a        n/a       n/a      n/a
rev B, M2-M5 route       release_1_4               metal ECO       n/r        n/r     n/r        n/a       n/r      n/r
rev B, kept wires        release_1_4               metal ECO       +134 (E)   n/a     +18.9 (E)  n/a       0 (R)    n/r
rev B, kept wires, fast  release_1_4               metal ECO       +109 (E)   n/a     +23.9 (E)  n/a       0 (R)    n/r
release 1.4, base        release_1_4               sign-off PASS   +49.1      0       +8.9       0         0 (S)    11,212
release 1.4, ECO         release_1_4               sign-off PASS   +9.8       0       +8.9       0         0 (S)    11,212
release 1.4, rev B       release_1_4               sign-off PASS   +9.8       0       +8.9       0         0 (S)    11,212
release 1.4, fast        release_1_4               sign-off PASS   +42.1      0       +9.0       0         0 (S)    11,438
release 1.4, fast ECO    release_1_4               sign-off PASS   +9.8       0       +9.0       0         0 (S)    11,438
release 1.4, fast rev B  release_1_4               sign-off PASS   +9.8       0       +8.8       0         0 (S)    11,438
compact, unguided        compact_floorplan         6_dpl           -43.1      -108.0  -9.5       n/a       n/a      n/r
compact, fences (4)      compact_floorplan         6_dpl           -24/-82    n/r     n/r        n/a       n/a      n/r
compact, released tree   compact_floorplan         9_grt           +36.8      0       +10.1      0         n/a      n/r
compact, priced taps     compact_floorplan         GDS             +45.0 (F)  0       +7.4 (F)   0         0 (R)    11,219
compact, dev sign-off    compact_floorplan         sign-off        +45.2      0       +7.4       0         0 (S)    11,158
compact ECO, dev         compact_floorplan         sign-off        +9.6       0       +7.4       0         0 (S)    11,158
rel. 1.5, compact        release_1_5               sign-off PASS   +45.2      0       +7.4       0         0 (S)    11,158
rel. 1.5, compact ECO    release_1_5               sign-off PASS   +9.6       0       +7.4       0         0 (S)    11,158
compact, fences rerun    compact_floorplan         6_dpl           -28/-76    n/r     n/r        n/a       n/a      n/r
lp, trial placement      low_power_derivative      6_dpl           -26.7      -51.0   -9.8       n/a       n/a      10,853
lp, gated tree           low_power_derivative      GDS             +67.9 (F)  0       +9.3 (F)   0         0 (R)    11,320
lp, dev sign-off         low_power_derivative      sign-off        +71.2      0       +9.4       0         0 (S)    11,259
lp ECO, dev              low_power_derivative      sign-off        +9.9       0       +9.4       0         0 (S)    11,259
rel. 1.6, lp             release_1_6               sign-off PASS   +71.2      0       +9.4       0         0 (S)    11,259
rel. 1.6, lp ECO         release_1_6               sign-off PASS   +9.9       0       +9.4       0         0 (S)    11,259
lp, two tap passes       mends_1_7                 7_cts failed    n/r        n/r     n/r        n/a       n/a      n/r
lp ECO, scan_en free     mends_1_7                 slack FAIL      +9.7       0       -73.5 (H)  0         n/r      n/r
lp ECO, shift repair     mends_1_7                 slack PASS      +9.8       0       +10.1      0         n/r      n/r
rel. 1.7, first try      release_1_7               sign-off FAIL   n/r        n/r     n/r        0         n/r      n/r
rel. 1.7, second try     release_1_7               own check FAIL  n/r        n/r     n/r        0         n/r      n/r
rel. 1.7, base           release_1_7               sign-off PASS   +47.5      0       +9.9       0         0 (S)    11,197
rel. 1.7, ECO            release_1_7               sign-off PASS   +9.5       0       +9.5       0         0 (S)    11,197
rel. 1.7, rev B          release_1_7               sign-off PASS   +9.5       0       +9.5       0         0 (S)    11,197
rel. 1.7, fast           release_1_7               sign-off PASS   +52.4      0       +9.8       0         0 (S)    11,574
rel. 1.7, fast ECO       release_1_7               sign-off PASS   +9.8       0       +9.7       0         0 (S)    11,574
rel. 1.7, fast rev B     release_1_7               sign-off PASS   +9.8       0       +9.7       0         0 (S)    11,574
rel. 1.7, compact        release_1_7               sign-off PASS   +48.8      0       +9.8       0         0 (S)    11,171
rel. 1.7, compact ECO    release_1_7               sign-off PASS   +9.6       0       +9.8       0         0 (S)    11,171
rel. 1.7, lp             release_1_7               sign-off PASS   +38.9      0       +8.9       0         0 (S)    11,186
rel. 1.7, lp ECO         release_1_7               sign-off PASS   +9.9       0       +8.9       0         0 (S)    11,186
=======================  ========================  ==============  =========  ======  =========  ========  =======  ======

The first run at the clock tree was timed before the constraints were read
again for the built tree, so its port paths still counted from an ideal clock.
Neither run at the clock tree had been repaired, and both were timed at the
slow corner alone. The runs marked n/r kept no area report, and (F) marks
the flow's own figure where a row is otherwise the sign-off's. From "taps
widened" on, the figures are the sign-off command's own, area is cell plus
macro area from its placement check, and DRC counts the judged markers of
its deck; the rows before are the flow's, on estimated or extracted wires.
The control-cap and ECO trial rows are one whole make signoff on a clone of
commit fc6fd2f, which gave SIGNOFF PASS on the base and failed the ECO only
on its missing record. The rows marked 800 and fast are the 1.25 GHz grade,
timed at 800 ps. Its verdict in release 1.2 was OPEN only on the locked
testbench's items, which the corrected testbench closed for release 1.2.1.
The first 1.3 build failed only the gate-level check (reset_both on the
final netlists), and its figures were not kept. The release 1.3 rows count
the 736 spare cells in the area. The rev B rows marked (E) give the
metal stage's own worst lengthened endpoint and its hold on the ECO's paths,
and (R) the router's violations. The M2 to M5 route moved over 3,500
untouched nets on each grade and was not carried further. The compact rows
are the compact derivative in its 16,141.1 um2 outline. Its fence trials
give the mean setup of each fence over four seeds, and its development
sign-off runs failed only the record check, which had no rows for the new
configurations yet. The first fences row is the trials from scripts outside
the flow, and the rerun row the same trials repeated by ``make
fence_trials`` (run record "Compact derivative floorplan", section 3.1),
whose TNS and hold are listed there. The lp rows are the low-power
derivative in the compact's outline. Its development sign-off runs failed
only the rebuilt check, since its hand-off views were committed after the
runs started, and the record check.
The release 1.7 rows are the layouts built again for the snapshot,
post and scan_en mends. The scan_en rows are the sign-off's slack and
electrical groups on the development build, and (H) marks the shift mode's
hold at FF, on scan_en to an SE pin. The first release 1.7 run failed every
check that reads the netlist, on an instance and a net of one name, and
was stopped after its first two configurations. The second passed the
sign-off on seven configurations and failed the own layout check of the
fast grade (lanes region at 65.0%), and was stopped.
