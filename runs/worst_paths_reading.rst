.. ============================================================================
.. worst_paths_reading.rst : what limits setup and hold at sign-off
.. ============================================================================

=============================================
Run record: reading of the worst timing paths
=============================================

Release 1.2 (run record "Release 1.2") built both grades from a clean clone
of commit 5cec19b with ``make signoff SIGNOFF_FLAGS=--record``. Its base
layout of capers_cdr closes core_clk at 888.889 ps with SIGNOFF PASS. The
base layout of capers_cdr_fast closes core_clk at 800 ps and is SIGNOFF OPEN
on the bench, coverage, mutant and gate-level simulation checks only. This
record reads the tables of "Worst timing paths of the sign-off run of
capers_cdr" and "Worst timing paths of the sign-off run of capers_cdr_fast"
to find what sets the setup and hold figures of each grade. Both were made
from the release run's layouts and sign-off runs by ``make worst-paths`` in
the checkout at 7857119, and their text was written again with ``python3
scripts/worst_paths.py write`` at db424fe, which changed only the banner and
the title. They were made once more at d8602c3 with the commands below, in a
clone whose build/ held the release run's layouts and sign-off runs under
their own names (build/capers_cdr, build/signoff/capers_cdr and the same for
capers_cdr_fast). Only the folder names and the commit changed in their text,
and their tables are the same line for line.

.. code-block:: text

   make worst-paths WORST_LAYOUT=build/capers_cdr \
      WORST_SIGNOFF=build/signoff/capers_cdr \
      WORST_RECORD=runs/worst_paths.rst THREADS=4
   make GRADE=capers_cdr_fast worst-paths \
      WORST_LAYOUT=build/capers_cdr_fast \
      WORST_SIGNOFF=build/signoff/capers_cdr_fast \
      WORST_RECORD=runs/worst_paths_fast.rst THREADS=4

The released layout has the same final.def (sha256 4286104c17c33d20) as the
release 1.1 layout that the run record "Release 1.1 base layout at core_clk
800 ps" (the probe record below) timed, so the clock figures of that record
hold for it. The worst setup path of the fast layout is the one of the run
record "First layout of the 1.25 GHz grade at 800 ps" (the closure record
below, commit 60b2cd7), with the same 17 cells and clock arrivals within
0.1 ps. The two final.def files were compared afterwards with cmp and are
byte for byte the same.

1 Summary
---------

The main figures of the two tables are compared below.

============================  ============================  ======================
figure                        capers_cdr                    capers_cdr_fast
============================  ============================  ======================
core_clk period               888.889 ps                    800 ps
setup WNS, func, SS           +48.5 ps                      +36.3 ps
unit of the worst setup path  u_tone (squarer stage)        u_tone (squarer stage)
next unit                     u_search.u_lane_0, +52.2 ps   u_godard, +40.9 ps
hold WNS, func, FF            +9.4 ps                       +9.3 ps
setup WNS, shift, SS          +7720.3 ps                    +7727.9 ps
hold WNS, shift, FF           +9.4 ps                       +9.3 ps
closest port margin           phase_x[12], +129.3 ps        bin_valid, +127.1 ps
============================  ============================  ======================

2 Setup
-------

In both grades the squarer stage of the tone unit sets setup at SS. Its
paths run from the operand register (u_tone.operand_s1) into the partial
products of the squares (re_hl_s2, re_hh_s2, im_hl_s2, im_ll_s2 and alike).
Six of the ten worst paths of capers_cdr and nine of capers_cdr_fast are of
this stage. The others are the next stage of the squarer (re_ll_s2 to
re_square_s3), a lane multiplier, the rotator and the Godard unit in
capers_cdr, and the Godard unit in capers_cdr_fast. Every one of the
twenty paths holds 15 to 23 cells, with 0.3 to 1.2% of its delay in wires,
so logic depth sets them and wires do not.

The worst path of each grade is split below, in ps. Latencies are those of
the clock at the register pins, from section 5 of each table, and the
reported skew is that of section 1, which can differ from them by 0.1 ps in
rounding. The skew without the derates is the capture latency divided by
0.95 less the launch latency divided by 1.05, as the probe record computes
it.

==============================  ========================  ========================
item                            capers_cdr                capers_cdr_fast
==============================  ========================  ========================
start                           u_tone.operand_s1[49]     u_tone.operand_s1[17]
end                             u_tone.im_hl_s2[29]       u_tone.re_hh_s2[26]
cells (LVT/RVT/SLVT)            17 (5/6/6)                17 (7/7/3)
launch latency                  254.9                     252.4
capture latency                 218.0                     210.4
skew as reported                -37.0                     -42.0
skew without the derates        -13.3                     -18.9
reconvergence credit            14.1                      8.6
last shared tree buffer         clkbuf_1_0__f_core_clk    clkbuf_0_core_clk
slack                           +48.5                     +36.3
==============================  ========================  ========================

About 23 ps of each reported skew is the 0.95 and 1.05 clock derates on
some 210 to 255 ps of insertion delay. Balancing the tree cannot remove that
part. The reconvergence credit returns the derates' spread on the tree that
launch and capture share, and the released path shares one more level of the
top tree than the fast one, so it gets 5.5 ps more back. An earlier version
of this record put the whole skew of the released path on its two clock
gates (u_gate_s1 and u_gate_s2) and proposed balancing them. The probe
record found only -13.3 ps of that pair's skew left without the derates
(section 5, step 1), and in the fast grade the closure record measured the
mean register arrivals under the four u_tone gates level to 2.7 ps
(section 3). The 18.9 ps of the fast path therefore lies between the two
registers' own leaves, not between the gates.

The worst setup slack of every unit at SS is given below in ps, for the base
layouts and their leakage ECOs. It was read from the sign-off's endpoint
slacks by ``python3 scripts/eco_units.py A B`` with the release run's
sign-off folders, once with capers_cdr and capers_cdr_fast as A and B, and
once each with a grade's base and leakage ECO. The lanes are
u_search.u_lane_0 to u_lane_4, and u_search stands for the rest of the
search unit. The registers of u_regs and those outside the units, above
+580 ps, are left out.

=============  ==========  ===============  ===============  ====================
unit           capers_cdr  capers_cdr_leak  capers_cdr_fast  capers_cdr_fast_leak
=============  ==========  ===============  ===============  ====================
u_tone         +48.5       +9.8             +36.3            +9.9
u_godard       +53.0       +10.3            +40.9            +9.9
u_pol_loop     +101.7      +11.2            +52.5            +10.6
u_rotator      +52.6       +10.4            +56.8            +10.1
lanes          +52.2       +9.8             +59.6            +9.9
u_timing_loop  +62.3       +10.6            +66.6            +10.4
u_accum_*      +99.9       +11.5            +75.6            +13.9
u_search       +133.5      +11.9            +90.6            +11.4
u_cdc          +170.0      +97.1            +123.0           +15.5
u_input        +225.4      +189.2           +126.4           +127.5
=============  ==========  ===============  ===============  ====================

The fast grade, synthesized and repaired for 800 ps, gives the rotator, the
lanes and the timing loop more slack than the released grade does, in a
period 88.9 ps shorter. The other units lose slack, u_input the most (99.0
ps) and the polarization loop next (49.2 ps). In the released grade four
units lie within 4.5 ps of one another, and in the fast grade u_godard is
4.6 ps behind u_tone. The leakage ECO brings the units that it works on to
between +9.8 and +15.5 ps in both grades, close to its 10 ps margin, so the
base slack is spent on leakage.

Of the ports, the bin input and the phase word outputs are the closest to
their budgets. Their worst setup paths at SS in func are compared below,
from section 4 of each table, in ps. The bin input path ends on the enable
of the u_input clock gate (u_input.u_gate_s1).

=======  ===============  ===========  =======  =====  ======
group    grade            worst port   allowed  used   margin
=======  ===============  ===========  =======  =====  ======
bin_*    capers_cdr       bin_valid    488.9    264.1  +224.8
bin_*    capers_cdr_fast  bin_valid    400.0    272.9  +127.1
phase_*  capers_cdr       phase_x[12]  443.9    314.6  +129.3
phase_*  capers_cdr_fast  phase_y[6]   355.0    223.1  +131.9
=======  ===============  ===========  =======  =====  ======

The outside budgets of 400 ps and 445 ps do not scale with the period, so
the fast grade allows 88.9 ps less on both. The phase words use 91.5 ps
less inside than in the released grade, and the bin input is now the
closest port. The AHB ports keep more than +700 ps and the scan ports more
than +380 ps in func.

3 Hold
------

Hold at FF is set by the scan links in both grades. All ten worst hold paths
of each table are a register output wired to the SI pin of the next flop of
its chain, one cell, at +9.4 to +10.6 ps in capers_cdr and +9.3 to +10.4 ps
in capers_cdr_fast. The worst hold path of shift is the same path as in func,
since the SI checks stand in both modes. The worst path of each grade is
split below, in ps, from the sign-off's hold report at FF of the release
run.

========================  ===========================  ===========================
item                      capers_cdr                   capers_cdr_fast
========================  ===========================  ===========================
start                     u_tone.operand_s1[57]        u_accum_x.bin_s1[4]
end                       u_tone.operand_s1[56]/SI     u_accum_y.product_s1[21]/SI
clock gates               u_tone.u_gate_s1 for both    u_accum_x.u_gate_s1 to
                                                       u_accum_y.u_gate_s1
clock to SI               28.3                         35.5
skew as reported          +21.4                        +20.8
reconvergence credit      18.1                         7.5
slack                     +9.4                         +9.3
========================  ===========================  ===========================

The reported skew of about 21 ps is mostly the derates again. The released
link lies under one clock gate and gets 18.1 ps of it back. The fast link
crosses from one unit's gate to another's and gets 7.5 ps back, which the
longer clock-to-output of its RVT launching register makes up. Shift setup,
at more than +7.7 ns in both grades, limits nothing.

4 Next moves
------------

None of the moves below was tried. The released grade needs none for
sign-off. Its base margin goes to the leakage ECO, and more of it would let
the ECO take more cells to RVT. Balancing the u_tone gates can return at most
the 13.3 ps of the squarer pair, and the worst slack would rise by at most
3.7 ps before the lanes (+52.2 ps), the rotator and the Godard unit set it.
More margin needs per-register clock moves in all four units, which is step
2 of the plan's closure order.

The fast grade has these candidates, in this order:

* Feed the four u_tone clock gates from one branch of the top tree. The
  released layout shows the reconvergence credit that one more shared level
  gives, 14.1 ps against 8.6 ps on the worst path.
* Clock the early leaves of the squarer's capture registers later (useful
  skew). The room is the slack of the paths out of those registers, which
  are not among the ten worst and so keep at least +44.6 ps.
* Swap cells of the squarer paths to SLVT. The worst path holds 3 SLVT cells
  of 17, against 6 in the released grade.

Each of these is worth at most 4.6 ps of worst slack unless the Godard unit
(+40.9 ps, skew -43.8 ps on its worst path) is moved with it, and then the
polarization loop sets the next bound at +52.5 ps. Balancing the gates as
the clock-tree stage does now gives nothing here, since the branches are
already level, and the squarer split in RTL is not needed at 800 ps. Hold
needs no action in either grade. Should it have to grow, the chains can be
ordered so that no link leaves its clock gate's branch, or a link can take a
hold buffer.

5 Not checked
-------------

The typical corner, hold at SS and setup at FF were not tabulated, and the
leakage ECO layouts were read only through the unit slacks of section 2.
The mean register arrivals under the u_tone gates were measured on the
layout of 60b2cd7 and not measured again on the release 1.2 layout. The
run record "Release 1.2" was still being written when this record was made.
