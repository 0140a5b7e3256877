.. ============================================================================
.. leakage_eco.rst : leakage recovery by Vt swap on the routed base
.. ============================================================================

==========================================
Run record: leakage ECO on the routed base
==========================================

The leakage ECO (``make leak``, eco/leak.tcl with eco/settings.tcl) ran on
the routed base database of the release run, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of 25e1c89 with THREADS=4. It
reads the base's final database and the base's extraction into the slow,
fast and typical corners, and writes build/capers_cdr_leak (database, DEF,
netlist, GDS). A Vt swap changes no wire, so the base's parasitics hold for
the swapped layout, and the sign-off configuration capers_cdr_leak freezes
logic, placement, clock tree, pins, pin order, outline and every layer from
M1 to M9 against the base's final DEF.

1 Method
--------

Each round swaps, one Vt step up and between footprint-equal masters, every
cell whose setup slack at the slow corner exceeds the 10 ps margin by the
round's threshold and by its own estimated slowdown (30% of its delay for
LVT, 20% for SLVT). The thresholds fall from 200 ps to 12 ps over eight
rounds, so the cells of long paths are swapped once the timing of the swaps
before them is known. After each round the block is timed again at the slow
corner for setup and at the fast corner for hold, and swaps are taken back,
largest added delay first, on every path that falls below its margin (or
loses more than 0.5 ps where it was below already), and on every new slew,
capacitance or fanout violation. Cells that drive a clock (tree buffers and
clock gates) keep their Vt, so skew and insertion stay those of the base.

========  ==========  =========  =====================================
round     threshold   swapped    kept after the checks
========  ==========  =========  =====================================
1         200 ps      719        719
2         120 ps      3,512      3,186
3         80 ps       7,157      3,624
4         50 ps       3,878      1,353
5         35 ps       1,019      428
6         25 ps       836        276
7         18 ps       657        212
8         12 ps       472        128
========  ==========  =========  =====================================

2 Result
--------

The table gives the ECO's own report (build/capers_cdr_leak/reports/
leak.rpt) and the sign-off runs of both configurations in the same release
run. Leakage comes from report_power at each corner with the same
parasitics. The cells' share is the total less the macros'.

=================================  ============  ============
figure                             base          ECO
=================================  ============  ============
RVT, by cell count                 63.4%         79.1%
LVT                                30.0%         16.9%
SLVT                               6.6%          4.0%
leakage at SS, block               1.340 mW      1.240 mW
leakage at SS, standard cells      0.438 mW      0.338 mW
leakage at TT, block               0.958 mW      0.944 mW
leakage at TT, standard cells      0.056 mW      0.042 mW
setup at SS, flow's timing         +42.7 ps      +9.5 ps
hold at FF, flow's timing          +9.8 ps       +9.8 ps
setup at SS, sign-off              +49.7 ps      +14.3 ps
hold at FF, sign-off               +9.8 ps       +9.8 ps
=================================  ============  ============

The standard cells' leakage falls by 23% at SS and 25% at TT. The macros'
typical views carry most of the block's leakage (0.90 mW at TT), which no
Vt swap reaches.

3 Cells by unit
---------------

The table gives, for each unit, the cells swapped and what stayed below
RVT, by cause: on a clock path, short of slack on its own, or taken back by
a round's check. Logic cells with flat names count with the unit whose
registers their fan-out reaches most often.

==================  =======  ========  =======  =======  ======  ======  ======  ==========
unit                cells    swapped   LVT      RVT      SLVT    clock   short   taken back
==================  =======  ========  =======  =======  ======  ======  ======  ==========
u_input             489      2         14       475      0       14      0       0
u_rotator           5,095    1,052     1,115    3,688    292     39      286     1,082
u_godard            4,020    869       723      3,074    223     38      223     685
u_accum_x           1,282    245       60       1,220    2       33      3       26
u_accum_y           1,504    211       65       1,427    12      31      22      24
u_accum_c           1,450    199       89       1,351    10      39      21      39
u_search            1,914    362       99       1,797    18      34      42      41
u_search.u_lane_0   4,666    939       1,185    3,236    245     41      227     1,162
u_search.u_lane_1   4,588    1,121     1,124    3,209    255     47      262     1,070
u_search.u_lane_2   4,599    1,074     1,120    3,181    298     48      212     1,158
u_search.u_lane_3   4,702    946       1,168    3,283    251     45      307     1,067
u_search.u_lane_4   4,667    1,039     1,070    3,371    226     49      319     928
u_tone              6,329    824       998      5,025    306     106     271     927
u_timing_loop       1,532    224       164      1,346    22      22      56      108
u_pol_loop          1,692    125       32       1,657    3       21      10      4
u_cdc               2,057    13        72       1,985    0       70      1       1
u_regs              3,514    61        83       3,431    0       83      0       0
other               155      63        1        153      1       0       0       2
==================  =======  ========  =======  =======  ======  ======  ======  ==========

4 Margin lost
-------------

The setup slack of each unit at SS, from the endpoint slacks of the two
sign-off runs (``python3 scripts/eco_units.py build/signoff/capers_cdr
build/signoff/capers_cdr_leak``), with the endpoint that lost the most.

================  ==========  ==========  ==========  ==================================================
unit              base        ECO         most lost   endpoint
================  ==========  ==========  ==========  ==================================================
u_accum           +113.1 ps   +14.3 ps    202.1 ps    ``u_accum_x.sum_s4[23]$_DFF_P_/D``
u_timing_loop     +65.2 ps    +15.4 ps    203.8 ps    ``u_timing_loop.d_q[15]$_SDFFE_PP0P_/D``
u_search.u_lane   +60.4 ps    +15.6 ps    153.2 ps    ``u_search.u_lane_4.u_lane.tone_re_s5[17]$_DFF_P_/D``
u_godard          +69.6 ps    +17.1 ps    209.3 ps    ``u_godard.im_s3[0][15]$_DFF_P_/D``
u_rotator         +58.6 ps    +18.2 ps    128.6 ps    ``u_rotator.data_s3[35]$_DFF_P_/D``
u_tone            +49.7 ps    +18.6 ps    130.3 ps    ``u_tone.power_star[12]$_SDFF_PP0_/D``
u_search          +121.9 ps   +19.1 ps    143.7 ps    ``u_search.sum_x_im_s3[25]$_DFF_P_/D``
u_pol_loop        +65.3 ps    +19.5 ps    156.9 ps    ``u_pol_loop.pending_coef_q[7]$_DFF_P_/D``
u_cdc             +163.7 ps   +138.8 ps   72.0 ps     ``u_cdc.snap_q[109]$_DFF_P_/D``
u_input           +190.8 ps   +190.8 ps   124.4 ps    ``u_input.bin_index[2]$_SDFFE_PP0P_/D``
u_regs            +733.8 ps   +581.1 ps   165.9 ps    ``u_regs.ahb_hrdata[8]$_SDFFE_PP0P_/D``
other             +752.4 ps   +748.1 ps   4.3 ps      ``u_core_rst_sync.sync$_DFF_P_/D``
================  ==========  ==========  ==========  ==================================================

Every unit that the ECO worked on ends 14 to 20 ps from its setup bound at
SS, because the rounds swap until each path reaches its 10 ps margin in the
flow's timing, which reads about 5 ps below the sign-off. The multiply
stages of the rotator and the Godard unit, the lanes and the tone squarers,
which the specification names as the risk, kept the most LVT and SLVT: 31%
of each lane's cells, 28% of the rotator's, 24% of the Godard unit's and
21% of the tone unit's are not RVT, against 2% of the register file's. The
largest single losses, about 200 ps, are on the Godard products (im_s3),
the accumulators' sums and the timing loop's D register, paths of many
cells that each had the slack to be swapped.

5 Fillers and what was not checked
----------------------------------

The filler placer matched each filler's Vt to its neighbours, so a swapped
cell can sit beside an LVT or SLVT filler. The kit's deck only forbids
overlapping Vt layers (VT.AUX.2), which abutting cells never form, and has
no width or spacing rule on them, so the fillers were left as placed. The
sign-off deck found no judged marker on the ECO's layout.

The ECO's swaps were judged by the flow's timing with the base's
parasitics, and then by the sign-off run of capers_cdr_leak, which extracts
afresh. Leakage was not measured at FF.
