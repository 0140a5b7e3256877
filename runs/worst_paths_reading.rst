.. ============================================================================
.. worst_paths_reading.rst : what limits setup and hold at sign-off
.. ============================================================================

=============================================
Run record: reading of the worst timing paths
=============================================

Release 1.3 (run record "Release 1.3") built both grades from a clean clone
of commit f6381fb with ``make signoff SIGNOFF_FLAGS=--record THREADS=4
SIGNOFF_JOBS=6``. Its base layouts, which carry the spare cells, close
core_clk at 888.889 ps (capers_cdr) and 800 ps (capers_cdr_fast), and both
gave SIGNOFF PASS. This record reads the tables of "Worst timing paths of
the sign-off run of capers_cdr" and "Worst timing paths of the sign-off run
of capers_cdr_fast" to find what sets the setup and hold figures of each
grade. Both were made in that clone from the release run's base layouts and
sign-off runs, once those runs had ended, with the commands below. The
records of those names in the tree now hold the tables of release 1.7
(run record "Release 1.7"), so the figures read here are release 1.3's.

.. code-block:: text

   make worst-paths GRADE=capers_cdr THREADS=2
   make worst-paths GRADE=capers_cdr_fast THREADS=2 \
      WORST_RECORD=runs/worst_paths_fast.rst

The tables name runs/signoff.csv as modified in the clone, because the
recorded sign-off runs write their rows there, and the fast table names
runs/worst_paths.rst too, which the first command had written. Each table's
worst setup slack equals that of the sign-off's own report (+49.1 and
+42.1 ps).

1 Summary
---------

The main figures of the two tables are compared below, with those of
release 1.2 in parentheses.

============================  ============================  ============================
figure                        capers_cdr                    capers_cdr_fast
============================  ============================  ============================
core_clk period               888.889 ps                    800 ps
setup WNS, func, SS           +49.1 ps (+48.5)              +42.1 ps (+36.3)
unit of the worst setup path  u_tone (squarer stage)        u_tone (squarer stage)
next unit                     u_godard, +61.7 ps            u_search.u_lane_2, +46.6 ps
hold WNS, func, FF            +8.9 ps (+9.4)                +9.0 ps (+9.3)
setup WNS, shift, SS          +7628.6 ps                    +7726.3 ps
hold WNS, shift, FF           +8.9 ps                       +9.0 ps
closest port margin           phase_x[3], +133.6 ps         phase_x[9], +116.4 ps
============================  ============================  ============================

2 Setup
-------

In both grades the squarer stage of the tone unit still sets setup at SS.
Its paths run from the operand register (u_tone.operand_s1) into the
partial products of the squares (im_hl_s2 and re_hl_s2 in the released
grade, im_hl_s2 and re_hh_s2 in the fast one). Nine of the ten worst paths of
capers_cdr are of this stage, and the tenth is the Godard unit. In
capers_cdr_fast five are, and the other five are the partial products of
one lane multiplier (u_search.u_lane_2, cross_s1 to im_im_low_s2 and
im_im_high_s2). Every one of the twenty paths holds 14 to 20 cells, with
0.4 to 1.2% of its delay in wires, so logic depth sets them and wires do
not.

The worst path of each grade is split below, in ps. Latencies are those of
the clock at the register pins, from section 5 of each table. The skew
without the derates is the capture latency divided by 0.95 less the launch
latency divided by 1.05.

==============================  ========================  ========================
item                            capers_cdr                capers_cdr_fast
==============================  ========================  ========================
start                           u_tone.operand_s1[49]     u_tone.operand_s1[50]
end                             u_tone.im_hl_s2[27]       u_tone.im_hl_s2[27]
cells (LVT/RVT/SLVT)            19 (14/0/5)               19 (8/1/10)
launch latency                  256.4                     247.0
capture latency                 218.6                     226.1
skew as reported                -37.7                     -20.9
skew without the derates        -14.1                     +2.8
reconvergence credit            15.7                      8.2
last shared tree buffer         clkbuf_leaf_0_core_clk    clkbuf_0_core_clk
slack                           +49.1                     +42.1
==============================  ========================  ========================

About 23 ps of each reported skew is the 0.95 and 1.05 clock derates on
some 220 to 255 ps of insertion delay, which balancing cannot remove. In the
fast grade a balance buffer of the clock tree stands ahead of the capture
gate (u_tone.u_gate_s2), and without the derates the capture clock arrives
2.8 ps after the launch clock, so the whole reported skew of that path is
derate. The released path keeps 14.1 ps of skew between the two gates, as
in release 1.2 (13.3 ps), and shares one more level of the top tree, which
returns 7.5 ps more credit than the fast path gets.

The lane path that comes next in the fast grade has a larger skew
(-39.6 ps as reported, -17.3 ps without the derates). Its launch gate
(u_lane_2.u_gate_s1) hangs off clkbuf_2_4__f_core_clk and its capture gate
off clkbuf_2_2__f_core_clk, so the two share only the root buffer.

The worst setup slack of every unit at SS is given below in ps, for the base
layouts and their leakage ECOs. It was read from the sign-off's endpoint
slacks by ``python3 scripts/eco_units.py A B`` with the release run's
sign-off folders, once with capers_cdr and capers_cdr_fast as A and B, and
once each with a grade's base and leakage ECO. The lanes are
u_search.u_lane_0 to u_lane_4, and u_search stands for the rest of the
search unit. The registers of u_regs and those outside the units, above
+650 ps, are left out.

=============  ==========  ===============  ===============  ====================
unit           capers_cdr  capers_cdr_leak  capers_cdr_fast  capers_cdr_fast_leak
=============  ==========  ===============  ===============  ====================
u_tone         +49.1       +11.0            +42.1            +10.2
u_godard       +61.7       +10.2            +49.2            +10.5
lanes          +64.6       +10.2            +46.6            +9.8
u_rotator      +68.3       +9.8             +48.9            +9.8
u_timing_loop  +81.7       +17.7            +53.2            +17.6
u_pol_loop     +108.9      +10.6            +80.1            +10.9
u_search       +109.6      +12.3            +97.8            +10.7
u_accum_*      +111.7      +10.1            +87.1            +13.5
u_cdc          +197.3      +99.7            +164.2           +34.8
u_input        +221.1      +121.8           +131.0           +45.8
=============  ==========  ===============  ===============  ====================

The sign-off run of capers_cdr_leak in the release run was killed when the
machine ran out of memory, before it reported any timing check. Its column
comes from the run of the same configuration that was started again on the
same build, whose slow-corner timing had ended when this record was made.

In release 1.2 the fast grade gave the rotator, the lanes and the timing
loop more slack than the released grade. With spares every unit loses
slack at 800 ps, u_tone the least (7.0 ps) and u_input the most (90.1 ps),
and the lanes and the rotator now follow u_tone within 6.8 ps. The leakage
ECO brings most units to between +9.8 and +13.5 ps in both grades, close to
its 10 ps margin. u_timing_loop, which holds 64 of the 66 endpoints that the
ECO keeps for revision B, ends at +17.7 and +17.6 ps.

3 Hold
------

Hold at FF is set by scan links in the released grade and by a scan input in
the fast grade. All ten worst hold paths of capers_cdr are a register output
wired to the SI pin of the next flop of its chain, one cell, at +8.9 to
+11.5 ps. In capers_cdr_fast the two worst are the scan inputs scan_in[6]
and scan_in[13] in func, at +9.0 and +9.8 ps, through the input buffer and
two hold buffers that repair added, and the next eight are scan links at
+10.0 to +11.1 ps. The worst hold path of shift is the same path as in func
in both grades. The worst path of each grade is split below, in ps, from the
hold report at FF of each table's func session.

========================  ===========================  ===========================
item                      capers_cdr                   capers_cdr_fast
========================  ===========================  ===========================
start                     u_tone.power_y_run[47]       scan_in[6] (hclk chain)
end                       u_tone.power_y[49]/SI        u_regs.set_q[124]/SI
clock gates               u_tone.u_gate_power_y to     reference register under
                          u_tone.u_gate_outputs        u_regs.u_gate_commit,
                                                       capture under u_gate_set
data delay to SI          37.6                         40.5
skew as reported          +22.3                        +15.7
reconvergence credit      8.3                          0
slack                     +8.9                         +9.0
========================  ===========================  ===========================

The released link crosses between two gates of the tone unit and gets 8.3 ps
of its derate back, against 18.1 ps in release 1.2, where the worst link lay
under one gate. The fast grade's scan input counts from the clock of its
reference register for the mean arrival, and the report gives the path no
reconvergence credit, although that register and the capturing flop share
hclk's root buffer. Shift setup, at more than +7.6 ns in both grades, limits
nothing.

4 Next moves
------------

None of the moves below was tried. The released grade needs none for
sign-off. Its base margin goes to the leakage ECO, and more of it would let
the ECO take more cells to RVT. Balancing the u_tone gates can return at
most the 14.1 ps of the squarer pair, and the worst slack would rise by at
most 12.6 ps before the Godard unit (+61.7 ps) sets it.

The fast grade has these candidates, in this order:

* Feed the u_tone gates from one branch of the top tree. The released
  path shows the credit that one more shared level gives, 15.7 ps against
  8.2 ps.
* Clock the squarer's capture registers later (useful skew). Balancing
  the gates gives nothing more here, since the capture side is already
  2.8 ps late without the derates.
* Feed the two u_lane_2 gates from one branch of the top tree, which
  removes some of its 17.3 ps of skew and adds the credit of a shared
  branch.

The first two are worth at most 4.5 ps of worst slack alone, since the lane
paths (+46.6 ps) then set it. With the third, the rotator (+48.9 ps) and
the Godard unit (+49.2 ps) set the next bound, 6.8 ps above today's.
Swapping the squarer paths to SLVT gives less than in release 1.2, since
the worst path already holds 10 SLVT cells of 19. Hold needs no action in
either grade. Should it have to grow, the chains can be ordered so that no
link leaves its clock gate's branch, or a link can take a hold buffer.

5 Not checked
-------------

The typical corner, hold at SS and setup at FF were not tabulated, and the
leakage ECO layouts were read only through the unit slacks of section 2.
The skew of the u_lane_2 pair was read from the lane path's report alone,
and no other lane's gates were compared.
