.. ============================================================================
.. integration.rst : notes for integrating Capers-CDR at the top
.. ============================================================================

=============================
Capers-CDR integration notes
=============================

1 Placement in the DSP
======================

The block is placed once for each optical carrier. The dispersion equalizer
abuts the west edge, where bin_valid, bin_start and bin_data arrive with an
input delay of 400 ps. The interpolators sit east of the block, and the phase
words leave the east edge below the keep-out with an output delay of 445 ps
into 10 fF. The AHB-Lite fabric, the clocks, the resets and the test ports
reach the south edge. The northeast corner of the outline, 20% of the width
by 25% of the height, is left free on every layer for the die's process and
thermal monitor and its analog routing.

2 Clocks and resets
===================

core_clk and hclk are asynchronous and must both run while either reset is
asserted. core_rst_n must be held low for at least 12 core_clk cycles and
4 hclk cycles, and hresetn for at least 3 hclk cycles. The reset lags at the
ports are given in the specification, section 7.2. A reset of hclk alone
leaves the core running with its last applied configuration.

3 Software sequence
===================

After reset, software loads all 64 phasor words (eight words a bin, the
hypothesis 7 word last), writes CONTROL, WINDOW, the gains and the deltas,
and writes APPLY. The set takes effect at the next window start. The status
snapshot is refreshed once a window, and ERRORS is cleared by writing ones.

4 Power and test
================

The block has one supply, VDD and VSS, on M8 and M9 straps. The SRAM powers
used for the drop analysis are estimates: 3 mW for each fakeregfile_64x64
and 5 mW for the fakeram7_64x256. In test mode (test_mode at 1) every macro
enable is low, the reset synchronizers are bypassed and the 16 scan chains
shift at 100 MHz with scan_en at 1. The tester lowers scan_en between the
last shift edge and the capture edge and raises it after capture, with
core_clk and hclk running in phase at 10 ns.

scan_en reaches the SE pin of every scan flop and the test enable of every
clock gate, on both clocks, so it is a timed input in shift and not a
static one. Its budget is a maximum input delay of 2.0 ns and a minimum of
0 ps on core_clk, from core_clk's mean arrival at the block's registers,
and the same edge must meet the hold of the hclk registers too (hand-off
datasheet, section 3). The top must time scan_en in its shift mode and not
hold it by case analysis there. The committed shift models give scan_en a
setup and a hold arc to each clock (hand-off datasheet, section 2.5.2). In
the functional mode scan_en must be 0.

5 Spare cells
=============

Both grades carry 736 spare cells in 46 groups, for a later change that
reuses the base layers and changes only metal. They are fixed in place,
every input is tied through its group's TIEHIx1 or TIELOx1, and every other
output is left open. The spare flops are scan flops with every input tied
low, CLK included, as in every build since release 1.3. They are on no scan
chain, so the 16 chains of section 4 are unchanged by them. The spares are
LVT and keep their Vt through the leakage ECO. Revision B takes some of them
into its logic (section 6).

The spares are instances of the hand-off netlist named
``spare_<region>_<NN>_<kind>``, with tie nets ``spare_<region>_<NN>_one`` and
``spare_<region>_<NN>_zero``. A top-level flow must keep them and must not
connect their open outputs. Cell counts of the block should give the spares
apart from the function cells. The hand-off datasheet, section 4.5, lists the
groups by region with their share of each region's density.

6 Revision B
============

Revision B is a metal-only change of both grades. It adds the REVISION
register and lets a clamp of the timing error e set ERRORS.LOOP_SAT. The
base layers, the pins and the footprint are those of revision A, so either
revision drops into the same place. The hand-off datasheet, section 11,
gives its views and sign-off figures.

6.1 Telling the revisions apart
-------------------------------

Software reads REVISION at 0x064 (interface description, section 2). It
reads 1 in revision B. Revision A has no register at that address and
reads 0, as at every empty address below 0x800, with an OKAY response in
both revisions. No other register, field or reset value differs.

LOOP_SAT keeps its bit (ERRORS bit 3) and its write-one clear. In revision
B it is also set by a clamp of e in a searched window whose set has
TIMING_EN, once for that window, as the interface description, section 2.1,
and the specification, section 2.7, give it. Software written for revision
A needs no change, but on revision B it also sees LOOP_SAT in the windows
where only e saturates.

6.2 Changes at the top
----------------------

Nothing changes at the pins. Revision B's LEF equals revision A's byte for
byte, so both revisions have the same 239 signal pins, supply pins,
obstructions and keep-out. Revision B's timing models have the pins,
directions and arcs of revision A's, in every mode and corner, and differ
only in their values. Revision B's models are committed in handoff/revb and
handoff/capers_cdr_fast/revb, beside revision A's.

The committed models of the two revisions of release 1.7, which the
development build of commit 3fc2f7a rebuilt byte for byte, were compared
table by table at every index point of either table. The table below gives
the largest difference, revision B less revision A, among the arcs of each
kind over the six models of each grade. The setup arcs that grow most are
those of the AHB address bits, which load the REVISION decode, and of
ahb_hwdata[0], whose path reaches the read value of bit 0 through the new
gates. In the fast grade the setup of ahb_hwrite also grows by up to 4.0 ps.

=====================================  =========================  =========================
arcs                                   capers_cdr                 capers_cdr_fast
=====================================  =========================  =========================
ahb_haddr and ahb_hwdata setup         +42.0 ps, ahb_hwdata[0]    +55.1 ps, ahb_hwdata[0]
                                       at SS                      at SS
core_rst_n and hresetn setup           +0.2 ps                    +0.2 ps
hclk minimum period                    +0.1 ps                    +0.1 ps
clock-to-output                        +0.9 ps                    +0.2 ps
hold                                   -0.3 ps                    -0.4 ps
clock tree delays                      under 0.1 ps               under 0.1 ps
=====================================  =========================  =========================

Read as in the hand-off datasheet, section 2.5, at an ideal clock edge with
0 ps input slews, the setup of ahb_hwdata[0] at SS grows from 395.8 to
432.5 ps and that of ahb_haddr[5] in the fast grade from 534.9 to 559.7 ps.
The worst ahb_* setup of the functional models at SS grows from 609.7 ps
to 620.9 ps (ahb_haddr[4]) in the released grade and from 601.2 to
601.4 ps (ahb_haddr[11]) in the fast grade. The top must time each
revision with its own models.

7 Compact derivative
====================

capers_cdr_compact is the released grade in 10.4% less area, for a DSP that
places the block once per carrier. It has revision B's function in its RTL,
so REVISION at 0x064 reads 1 and a clamp of e sets LOOP_SAT, as in section
6.1. Its clocks, resets, software sequence, constraints, port budgets, test
modes and spare cells are those of the released grade. Its views are in
build/handoff/capers_cdr_compact after ``make GRADE=capers_cdr_compact
handoff``, and its LEF and timing models are committed in
handoff/capers_cdr_compact. The hand-off datasheet, section 12, gives its
figures.

7.1 Changes at the top
----------------------

The outline and two pins differ from the released grade. The table gives
the footprint of both.

=====================================  =========================  =========================
item                                   capers_cdr (revision A/B)  capers_cdr_compact
=====================================  =========================  =========================
outline                                169.830 x 106.110 um       160.704 x 100.440 um
area                                   18,020.7 um2               16,141.1 um2
rows x sites                           393 x 3,145                372 x 2,976
keep-out, northeast corner             33.966 x 26.730 um, from   33.966 x 26.730 um, from
                                       (135.864, 79.380)          (126.738, 73.710)
signal pins                            239                        239, the same names,
                                                                  edges, layers and order
supply pins                            VDD and VSS on M8 and M9   the same, on the compact's
                                                                  straps
=====================================  =========================  =========================

The keep-out keeps its released size, since the monitor and its analog
routing do not shrink with the block. It is larger than 0.2 W by 0.25 H of
the compact outline (32.14 x 25.11 um), which the released rule would give.

Every pin keeps its released offset from the southwest corner, so the
equalizer's bin pins on the west edge and the phase pins on the east edge
line up as in the released grade. The south edge ends at 160.704 um, and the
two pins beyond 159.704 um move west in order, as the table gives. The
full pin table is flow/compact/pin_table.csv, generated by
flow/compact/pin_table.py from the released LEF and the compact floorplan.

=============  ======  =====  ==================  ==================
pin            edge    layer  released x um       compact x um
=============  ======  =====  ==================  ==================
scan_in[15]    south   M5     161.100             158.652
scan_out[15]   south   M7     164.752             159.696
=============  ======  =====  ==================  ==================

8 Low-power derivative
======================

capers_cdr_lp is the compact derivative with each macro clock pin gated by
its own port's enable, which takes about a quarter off the block's power on
the workload. It drops into the compact's place unchanged. Its LEF
equals the compact's committed LEF byte for byte, so the outline, keep-out,
239 signal pins, supply pins and obstructions are those of section 7.1. Its
function is that of the compact, so REVISION at 0x064 reads 1 and a clamp of
e sets LOOP_SAT, as in section 6.1. Its clocks, resets, software sequence,
constraints, port budgets, test modes and spare cells are those of the
compact. Its views are in build/handoff/capers_cdr_lp after ``make
GRADE=capers_cdr_lp handoff``, and its LEF and timing models are committed in
handoff/capers_cdr_lp. The hand-off datasheet, section 13, gives its
figures.

8.1 Changes at the top
----------------------

Nothing changes at the pins. The table compares the derivative with the
compact in the items that the top sees, two of which stay the same.

=================================  ============================  ============================
item                               capers_cdr_compact            capers_cdr_lp
=================================  ============================  ============================
workload power at TT, leakage ECO  77.78 mW, release 1.7 run     56.80 mW, release 1.7 run
macro clock edges in operation     every core_clk cycle          only the cycles in which
                                                                 the macro's port is read
                                                                 or written
macro clock edges in scan shift    every edge, every macro       every edge, every macro
                                   enable low                    enable low
macro clock edges in capture       every edge, every macro       none
                                   enable low
SRAM power for the IR analysis     23 mW                         23 mW
=================================  ============================  ============================

The power figures are estimates, because the macro views are abstract and
typical only. The gates save 20.99 mW of the compact's 77.78 mW, all of it
at the macro clock pins and in the clock tree. The figures are measured at
WINDOW = 8, and longer windows save slightly more (hand-off datasheet,
section 13.3). Both layouts of the derivative gave SIGNOFF PASS in the
release 1.7 run. The SRAM powers given for the drop analysis stay the
requirements' estimates in both derivatives.

In scan shift every gate passes core_clk, so the macros see every edge as in
the compact, with every enable low, and neither read nor write. In capture
every gate is closed, because every enable is low in test mode. In both
modes the macros keep their contents and their read data.

The timing models have the compact's pins and arcs, and their values differ.
At SS the worst phase_* clock-to-output is 554.6 ps against 536.9 ps in the
compact's models, and the worst bin_* setup is +5.3 ps against +3.8 ps. The
top must time the derivative with its own models, read as in the hand-off
datasheet, section 2.5. Neither derivative's models passed the comparison
with flat timing in release 1.7, on the setup of a few AHB write data
inputs, which the models give up to 0.453 ps longer than flat timing
(hand-off datasheet, section 2.5).
