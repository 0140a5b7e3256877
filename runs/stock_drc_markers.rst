.. ============================================================================
.. stock_drc_markers.rst : V7.M8.AUX.2 markers of the M7 to M8 arrays
.. ============================================================================

==============================================
Run record: stock markers of rule V7.M8.AUX.2
==============================================

The power grid joins each M7 strap to the M8 strap above it with a generated
via array of 32 nm cuts at a pitch of 80 nm, 20 rows by 7 columns where a
0.544 um M7 strap crosses a 1.6 um M8 strap. Since the grid gained its M7
straps (Run record: power grid layers, section 4), the sign-off DRC has
counted 17,913 markers of rule V7.M8.AUX.2 in its 38 windows, against 2,439
before. Stock blocks break this rule, so the sign-off command counts it and
does not judge it. This record finds what the rule checks, counts the cuts
and markers of this block and of a stock design, and tries a drawing of the
arrays that meets the rule.

1. What the rule checks
-----------------------

The flow's ASAP7 KLayout deck writes the rule as follows.

.. code-block:: text

   v7.not_interacting(m8.enclosing(v7, 1.dbu, projection,
       two_opposite_sides_allowed).edges.with_angle(90))
     .output("V7.M8.AUX.2", "V7.M8.AUX.2 : V7 must exactly be the same width
             as M8 along the direction perpendicular to the M8 length")

The enclosure check returns each side of a cut that lies on an edge of M8,
and a cut passes only if one such side is vertical. M8 runs horizontally in
the kit, so a strap has vertical edges only at its two ends. The line is the
V6.M7.AUX.2 rule with the layers renamed, and it looks at the vertical edges
as that rule must for vertical M7. The rule text asks for a cut as tall as the
M8 wire, which is the other direction. The rectangle filter changed no result
in the cases below.

Small cases were drawn with the KLayout Python module and run through the
rule as written and with the angle turned to 0. The table gives the result.

==================================================  ==========  ==============
Cut drawn on M8                                     as written  angle 0
==================================================  ==========  ==============
32 nm cut 24 nm inside a 1.6 um strap (the arrays)  marker      marker
32 nm by 1.6 um bar, on both edges of the strap     marker      pass
kit via VIA78, 32 nm cut on a 40 nm wire            marker      marker
32 by 40 nm cut on both edges of a 40 nm wire       marker      pass
cut on the end of a wire                            pass        marker
cut on the side of an M8 stub or slot               pass        marker
==================================================  ==========  ==============

The judged rules that a new drawing must also meet are V7.W.1 (cut at least
32 nm wide), V7.S.1-2-3 (45 nm between cuts), V7.M7.EN.1 (11 nm of M7 on two
opposite sides), V7.AUX.1 (cut inside M7 and M8), and the M8 rules M8.W.1 to
M8.W.5, M8.S.1 to M8.S.8, M8.A.1 and M8.L.1. Of these M8.S.8 binds. Any gap
next to an M8 edge of 1 um or longer must be 1.0 um wide, so a slot in a
strap must be at least 1.0 um square, and a stub can reach at most 0.2 um
into the 1.2 um gap between two strap pairs. The 1.0 um gap inside a pair
takes no stub at all. No rule of the deck caps the size of a V7 cut.

2. Cuts and markers
-------------------

The cuts were counted per via cell of each GDS. The markers were counted on
the whole die with the M7, V6, V7, M8 and V8 sections of the deck, run flat
in KLayout 0.30.8 on a copy of the GDS flattened to M6 and above. The deck
copy stayed in the build folder. The current layout was rebuilt from commit
00e4d10 with ``make gds THREADS=4`` in a separate checkout, and its GDS
equals build/capers_cdr/final.gds apart from the time stamps.

Every array of the current grid is marked on every cut, as the table shows.
No other rule of those sections gave a marker on V7 or M8.

==============================  ======  =========  ========  ========
DEF via                         vias    cuts each  cuts      markers
==============================  ======  =========  ========  ========
via7_8_544_1600_20_7_80_80      849     140        118,860   118,860
via7_8_544_672_9_7_80_80        3       63         189       189
via7_8_544_304_4_7_80_80        4       28         112       112
via7_8_544_224_3_7_80_80        7       21         147       147
via7_8_80_1600_20_1_80_80       6       20         120       120
total                           869                119,428   119,428
==============================  ======  =========  ========  ========

The earlier layout with M5 to M8 stacks was counted from build/backend/test.gds,
whose V7 shapes equal those in each window of the sign-off run that gave
2,439 markers (build/backend/signoff_1). The stock design is the flow's gcd,
built with the flow's own Makefile, tools and configuration
(``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=config.mk NUM_CORES=4``). It
routes no higher than M7 and has no grid above M6, so it has no V7 at all. To
see the router's V7 in a stock design, gcd was built again with
MIN_ROUTING_LAYER = M8, MAX_ROUTING_LAYER = M9, IO_PLACER_H = M8,
IO_PLACER_V = M9 and DETAILED_ROUTE_END_ITERATION = 1. That run ended with
11,802 router violations, which do not touch the count. The table compares
the four layouts, and its last column is the count in the sign-off's 38
windows.

===================================  ============  ============  ==========
Layout                               V7 cuts       V7.M8.AUX.2   sign-off
===================================  ============  ============  ==========
this block, M5 to M8 stacks          9,593         9,593         2,439
this block, M7 straps                119,428       119,428       17,913
gcd, stock                           0             0             n/a
gcd, routed on M8 and M9 (VIA78)     1,179         1,179         n/a
===================================  ============  ============  ==========

Each V7 cut is one marker, in this block and in a stock design whose router
uses V7. The rise at the sign-off is the rise in cuts. The die holds 12.4
times as many cuts as before, and the 38 windows 7.4 times as many (3,011 to
22,357 cuts in the window files, which overlap, so the sign-off reports fewer
markers than the files hold). Rule V6.M7.AUX.2 is the same check on V6 and
marks 26,901 of the 32,152 V6 cuts of the current grid.

3. Drawings that meet the rule
------------------------------

Neither cut size nor cut pitch changes the count, since a cut inside a strap
has no M8 edge beside it. A cut as tall as the strap, which is what the rule
text asks, is still marked because the check looks at the vertical sides. A
narrower strap where the cut lands has no vertical edge either. A cut passes
only with a vertical side on a vertical M8 edge, which within a strap means a
slot of 1.0 by 1.0 um. A slot takes most of the strap's width and reaches
over only one M7 strap of its own net.

The drawing tried puts the edges outside the strap. Each array is redrawn as
M8 tabs of 109 by 200 nm on the strap edge that faces the next pair, 120 nm
apart, each with a column of three 32 nm cuts along each side (80 nm pitch,
45 nm between the columns). Two tabs fit on a 0.544 um strap, so a crossing
has 12 cuts instead of 140. Where M7 ends at the strap or both edges face
another strap, the generated array stays. That applies to 21 arrays, 18 at the
lower strap of the macro band (y = 76.8 um) and 3 at the edge of the keep-out
(y = 31 um). The grid script drew the tabs as a via of its own after the
grid generator, with the sizes in the power grid settings.

The drawing was first tried on a copy of the GDS, with the arrays replaced
in KLayout and the 21 arrays left out. A first draw put 56 cuts where M7
does not run (rule V7.AUX.1). Once tabs were kept to where M7 runs under
them, the whole-die run of the M7 to V8 rules found no marker.

4. Results
----------

Both layouts were built in the same checkout with ``make gds THREADS=4``
(route_threads 4 in both) and judged with
``signoff run signoff/capers_cdr.toml --only drc,grid,ir -j 4``. The tab
layout also passed ``--only routing``. The sign-off report gave these lines
for the tab layout.

.. code-block:: text

   PASS  grid     7 of 7 items passed
   PASS  ir       drop/VDD 0.9 % (at most 3), 6.3 mV at u_accum_x.u_bank1.u_macro
                  drop/VSS 1.1971 % (at most 3), 8.38 mV at
                  clkbuf_u_accum_y_u_bank0_u_macro (71.118, 103.68)
   PASS  drc      note: 20742 markers lie in 14 rules that stock blocks break
                  too, and are not judged
   PASS  routing  6 of 6 items passed

The table compares the generated arrays with the tabs.

=======================================  ==================  ==================
Item                                     generated arrays    tabs
=======================================  ==================  ==================
M7 to M8 vias                            869 arrays          1,696 tabs and 21
                                                             arrays
V7 cuts, whole die                       119,428             12,437
V7.M8.AUX.2, whole die                   119,428             2,261
V7.M8.AUX.2, sign-off windows            17,913              489
unjudged markers, sign-off windows       38,067              20,742
judged markers                           0                   0
drop, VDD                                0.849% (5.95 mV)    0.900% (6.30 mV)
drop, VSS                                1.156% (8.09 mV)    1.197% (8.38 mV)
setup WNS at SS, flow report             +21.1 ps            +15.1 ps
hold WNS at FF, flow report              +9.7 ps             +10.3 ps
=======================================  ==================  ==================

The markers left are the cuts of the 21 kept arrays. The placement and the
routes moved with the new grid, which accounts for the change of slack in
the flow's own report.

5. Conclusion
-------------

The deck's check is the V6.M7.AUX.2 line with the layers renamed. It marks
every V7 cut on horizontal M8: the kit's own VIA78 (section 1), the router's
V7 in the flow's stock design routed on M8 (section 2), and a cut as tall as
the strap, which is what the rule's text asks for (section 3). No drawing on
a strap meets the text. The tabs meet only the misdrawn check, at 12 cuts a
crossing instead of 140, with a via of the grid script's own making drawn
into the M8 gaps, for 0.04 points more drop and with no current limit in
the kit to judge them by. A power grid is not thinned to quiet a stock
marker class. The generated arrays are therefore restored (commit cf2f5af),
and V7.M8.AUX.2 stands as a stock class on every V7 cut, as V6.M7.AUX.2
does on V6. Section 7 gives the counts of the restored grid.

Release 1.0 carried the tabs, from commit ed5aabb to commit cf2f5af. The
table below gives them as the release run measured them, as history.

==================================  =====================  =====================
item                                generated arrays,      tabs, release run
                                    section 4              (run record
                                                           "Release 1.0")
==================================  =====================  =====================
V7.M8.AUX.2, sign-off windows       17,913                 489
unjudged markers, sign-off windows  38,067                 20,751
judged markers                      0                      0
drop, VDD / VSS                     0.85% / 1.16%          0.90% / 1.20%
==================================  =====================  =====================

6. Not checked
--------------

The trial layout of section 4 was not run through LVS, slack, electrical or
antenna checks; the release run passed all of them on the tab grid. The
whole-die runs covered the M7, V6, V7, M8 and V8 rules alone, and the full
deck ran on the sign-off's 38 windows of one draw.

7. Restored arrays, release 1.1
-------------------------------

The release 1.1 run (run record "Release 1.1") rebuilt the layout with the
generated arrays of commit cf2f5af and the new macro taps, and gave these
counts in the sign-off's 38 windows, from its drc/violations.txt.

==================================  ==================  ==================
item                                tabs, release 1.0   arrays, release 1.1
==================================  ==================  ==================
V7.M8.AUX.2                         489                 17,941
V6.M7.AUX.2                         3,067               3,067
unjudged markers, all 14 rules      20,751              38,493
judged markers                      0                   0
drop, VDD / VSS                     0.90% / 1.20%       0.82% / 0.95%
==================================  ==================  ==================

Every V7 cut in the windows is again one V7.M8.AUX.2 marker, as in section
2. V6.M7.AUX.2 stayed at 3,067. The drop is lower than with either earlier
grid. The placement and the macro clock buffers moved as well (the worst
VSS point of release 1.0 was one of those buffers), so the grid alone does
not account for the change, and no run separated the two.

