.. ============================================================================
.. revb_trial_eco.rst : revision B tried as a metal-only ECO on both grades
.. ============================================================================

====================
Revision B trial ECO
====================

Revision B was tried twice before release 1.3 was frozen, to pick the join
points and to read the slack of every endpoint whose cone the joins
lengthen: first on both grades' first layouts with spare cells (sections 1
to 5), and then on the release 1.3 bases (section 7). In the first trial the
start of each grade was its
leakage ECO layout (build/capers_cdr_leak and build/capers_cdr_fast_leak) as
the first build with spares left it. Those folders were being rebuilt during
the trial, so each start was copied when its GDS was written and the stage ran
on the copy:

.. code-block:: text

   make GRADE=capers_cdr THREADS=4 METAL_START=<copy of build/capers_cdr_leak> metal
   make GRADE=capers_cdr THREADS=4 METAL_START=<copy> metal_equivalence_bad
   make GRADE=capers_cdr THREADS=4 METAL_START=<copy> metal_digest_bad

and the same for capers_cdr_fast, from commit dd5c27a with the router option
of commit 6149045. The starts' DEF files have the SHA-256 prefixes 0285173b
(capers_cdr) and 093dbceb (capers_cdr_fast). Revision B's RTL is the copy in
build/revb, which equals the frozen RTL with eco/revb/rtl.patch of commit
fef5300. The committed base digests (eco/digest) were made from the same two
starts. The final layouts and the whole figure set below came out the same in
two runs of the stage.

1 Method
--------

The stage finds every net by register name, or by function where synthesis
left no named net, and builds the two points from free spares.

The clamp of e takes error_sum_s1[33:31], enabled_s3 and closed_control[1]
(TIMING_EN) from their flops' QN pins. An XOR2 and an XNOR2 of the inverted
bits, an inverter and a NAND2 give the saturation term, and a NOR2 of the two
inverted enables gives enabled_s3 and TIMING_EN. The term joins loop_sat at
the event copy's cone. events_q[3] takes its D from a NOR2 of the core reset
and an OA211, whose B pin reads loop_sat's QN. That pin now reads an AOI22 of
loop_sat (an inverter of its QN) and the clamp term, which is the RTL's
``loop_sat | pol_sat | error_clamp`` in the same gate. An OR at the D pin
itself would have needed the reset in the term too, and would have lengthened
the snapshot path, which is the worst path to that D pin.

REVISION needs decode_addr equal to 0x064. decode_addr is a multiplexer of
the address port and addr_q under the held state, so it has no named net. The
stage simulates the netlist over 8,192 random states, with the address bits
near 0x064 and the held state random, and finds every net that equals an AND
of some of the twelve literals. Four existing nets cover them: bits 0 to 3
and 8 to 11 in one net, bits 6 and 7 in another, and bits 4 and 5 one each.
Two NAND2, a NOR2 and an inverter AND them. ahb_hrdata[0] takes its D from
an AO32 with a hold product (its own output and a hold enable) and a load
product (a load enable, which the other 31 bits share, and the read value of
bit 0). A NOR2 and an inverter OR the decode into the read value pin, ahead of
the load enable, as the RTL's ``read_value[0]`` at 0x064.

Each gate takes the nearest free spare of its kind to the pins that it
connects. The gates on the lengthened path stay in one group. Three plans,
with those gates in the nearest, second and third group, were timed on
placement estimates, and the nearest plan was kept in both grades, since each
left every timed item over 60 ps at SS. The touched nets' wires were
destroyed and only those nets were routed again, incrementally, with the
router's antenna cure held to metal.

2 Joins and spares
------------------

The join pins and the spares used are listed below. The wire is that of the
net which the spare drives, from the final DEF.

===============  ==========================  ==========================  ==========
item             capers_cdr                  capers_cdr_fast             gate
===============  ==========================  ==========================  ==========
clamp join       _087415_/B (OA211)          _072502_/B (OA211)
revision join    _093622_/B2 (AO32)          _081099_/A1 (AO32)
e saturation     spare_lanes_04, 4 cells     spare_lanes_04, 4 cells     XOR2, XNOR2,
                 25.7 um                     25.7 um                     INV, NAND2
clamp enable     spare_lanes_00_nor2_0       spare_lanes_00_nor2_0       NOR2
                 2.3 um                      2.3 um
loop_sat join    spare_lanes_00, 2 cells     spare_lanes_00, 2 cells     INV, AOI22
                 11.5 um                     9.4 um
0x064 decode     spare_control_06, 4 cells   spare_control_05 and 06,    INV, 2 NAND2,
                 14.0 um                     4 cells, 25.7 um            NOR2
read value join  spare_control_07, 2 cells   spare_control_06, 2 cells   NOR2, INV
                 10.1 um                     9.8 um
===============  ==========================  ==========================  ==========

Each grade uses 13 spares of four groups. The longest new nets are the
saturation term from spare_lanes_04, beside the error_sum_s1 flops at y 46 um,
to the AOI22 in spare_lanes_00 at y 26 um (22.1 um, most of it on M5), and the
decode's last AND (12.1 and 12.4 um, on M6).

3 Timing
--------

Slack was read in the router on the start and on the ECO, each with its own
extraction by flow/extract.tcl, at the slow and fast corners of the flow
(eco/metal_timing.tcl). An endpoint row is the worst path to that pin, and a
pin row the worst path through it. The rows of the source flops hold their
other fan-out too, whose wires were routed again with the new loads. A
branch row is the worst path through any of its spares' outputs. Each cell
gives the slack before and after the ECO.

The table gives the released grade (888.9 ps), in ps.

====================================  ================  ================  ===============================
item                                  setup SS          hold FF           worst setup endpoint after
====================================  ================  ================  ===============================
events_q[3]/D                         +443.6 / +443.6   +47.1 / +48.2     events_q[3]/D
OA211 B, loop_sat's join pin          +652.3 / +488.1   +47.1 / +63.0     events_q[3]/D
error_sum_s1[33]/QN                   +111.7 / +92.3    +18.1 / +25.7     error_kp_s2[0]/D
error_sum_s1[32]/QN                   +144.6 / +102.8   +21.9 / +35.3     error_kp_s2[0]/D
error_sum_s1[31]/QN                   +144.3 / +119.3   +19.9 / +30.4     error_kp_s2[0]/D
enabled_s3/QN                         +576.0 / +557.4   +29.5 / +35.0     loop_sat/D
closed_control[1]/QN                  +542.0 / +523.8   +21.9 / +28.1     u_gate_integrator ENA
loop_sat/QN                           +652.3 / +583.8   +22.6 / +28.4     events_q[3]/D
ahb_hrdata[0]/D                       +775.8 / +726.3   +53.4 / +56.1     ahb_hrdata[0]/D
four decode nets, worst               +704.7 / +695.3   +82.6 / +56.1     ahb_hrdata[25]/D
new clamp branch, worst spare         none / +488.1     none / +63.0      events_q[3]/D
new decode branch, worst spare        none / +1,052.8   none / +56.1      ahb_hrdata[0]/D
block WNS                             +9.5 / +9.5       +8.6 / +8.6
====================================  ================  ================  ===============================

The table gives the fast grade (800 ps), in ps.

====================================  ================  ================  ===============================
item                                  setup SS          hold FF           worst setup endpoint after
====================================  ================  ================  ===============================
events_q[3]/D                         +290.6 / +290.6   +50.1 / +56.0     events_q[3]/D
OA211 B, loop_sat's join pin          +555.4 / +413.7   +50.1 / +56.0     events_q[3]/D
error_sum_s1[33]/QN                   +93.1 / +82.5     +30.6 / +35.2     error_ki_s2[0]/D
error_sum_s1[32]/QN                   +112.2 / +90.7    +18.7 / +25.9     error_ki_s2[0]/D
error_sum_s1[31]/QN                   +80.3 / +61.1     +16.5 / +24.3     error_ki_s2[0]/D
enabled_s3/QN                         +469.4 / +454.6   +24.0 / +30.1     u_gate_theta ENA
closed_control[1]/QN                  +448.7 / +433.1   +22.5 / +27.9     u_gate_integrator ENA
loop_sat/QN                           +555.4 / +489.8   +14.9 / +19.5     events_q[3]/D
ahb_hrdata[0]/D                       +749.5 / +698.1   +54.9 / +51.1     ahb_hrdata[0]/D
four decode nets, worst               +671.6 / +664.6   +83.9 / +51.1     ahb_hrdata[14]/D
new clamp branch, worst spare         none / +413.7     none / +56.0      events_q[3]/D
new decode branch, worst spare        none / +990.9     none / +51.1      ahb_hrdata[0]/D
block WNS                             +6.1 / +6.1       +9.7 / +9.7
====================================  ================  ================  ===============================

The joins themselves cost little. The worst path to events_q[3]/D runs
through the snapshot send and is unchanged, and the new clamp branch, now the
worst path through the join pin, keeps 488.1 ps (413.7 ps at 800 ps). The
read value of bit 0 loses about 50 ps on an hclk path with 700 ps left.

The binding loss is on the other fan-out of the error_sum_s1 flops, the
stage 2 shift registers error_ki_s2 and error_kp_s2. Each of the three QN
nets takes one or two spare inputs and is routed again whole, and their paths
lose 10 to 42 ps. At 800 ps, error_sum_s1[31] ends at +61.1 ps, 1.1 ps over
the 60 ps that the leakage ECO of release 1.3 must keep on the lengthened
cones. Those registers are not among the endpoints that the leakage ECO now
keeps, which are only the two join endpoints. No figure fell under 60 ps at
SS, and hold stayed at +19.5 ps or more on every timed item.

4 Layers
--------

Each grade's GDS was digested layer by layer before and after the ECO
(scripts/base_digest.py --all-layers), and the DEF's net routing was compared
per layer and net. The table lists the layers whose shapes changed, each a
mask of the respin, with the nets that reach the top ones.

===============  ====================  ====================  ===================================================
grade            metals changed        cuts changed          nets on the top layers
===============  ====================  ====================  ===================================================
capers_cdr       M2, M3, M4, M5, M6    V1, V2, V3, V4, V5    M6 and V5: revb_revision_and_2_0 alone. M5 and V4:
                                                             that net, revb_clamp_saturated, revb_read_bit0,
                                                             loop_sat's and closed_control[1]'s QN nets, one
                                                             decode net
capers_cdr_fast  M2 to M7              V1 to V6              M7 and V6: revb_clamp_saturated and
                                                             revb_revision_and_2_0. M6 and V5: those, loop_sat's
                                                             QN net and revb_revision_and_1_0
===============  ====================  ====================  ===================================================

The routing of 30 nets (31 in the fast grade) changed and no other net was
moved: the 13 new nets, the three error_sum_s1, enabled_s3, closed_control[1]
and loop_sat QN nets, the four decode nets, the read value net that left the
AO32, and the tie nets of the groups used. M1 carries the new V1 enclosures,
which all lie inside pins, so its merged shapes and every other base layer
(the cell layers, V7, M8, V8 and M9) kept their digests, and the result
passed the committed digest's check. Instances and special nets were
unchanged.

M6 and M7 are changed by one or two nets each. Holding the touched nets to
M2 to M5 would spare one mask in the released grade and two in the fast one.
This was not tried.

5 Checks
--------

The checks below ran on the trial's layouts.

=====================================  ==============================  ==============================
check                                  capers_cdr                      capers_cdr_fast
=====================================  ==============================  ==============================
equivalence with revision B's RTL      EQUIVALENT, exit 0, 28 s        EQUIVALENT, exit 0, 28 s
start's netlist against revision B     NOT-EQUIVALENT, exit 1          NOT-EQUIVALENT, exit 1
sign-off frozen check                  PASS, 10 of 10 items            PASS, 10 of 10 items
cells added, removed, moved, resized   0, 0, 0, 0                      0, 0, 0, 0
nets rerouted (frozen check)           30                              31
router violations, antennas            0, 0                            0, 0
start and result against the digest    equal                           equal
start with one cell moved              refused                         refused
=====================================  ==============================  ==============================

The equivalence job is that of the equivalence target, with the scan outputs
taken off both sides and revision B's own synthesis (make metal_synth, 48,991
cells at 888.9 ps) as the hints. The difference that it found in the start's
netlist is at ahb_hrdata[0]. The frozen check ran as

.. code-block:: text

   signoff run <copy of signoff/capers_cdr_revb.toml> --only frozen --out <folder of its own>

on a copy of each grade's revision B configuration whose [frozen] start names
the start's copy, since build/GRADE_leak had been rebuilt by then. The moved
cell of metal_digest_bad was FILLER_0_10, one site (54 nm) to the east, and
the check printed:

.. code-block:: text

   base_digest: instances differ in master, place or orientation, in 1 tiles: x 0.0-21.2 um, y 0.0-21.2 um

6 Leakage ECO of release 1.3
----------------------------

The first trial showed that the joins cost little and that the binding
loss is on the gain shift registers, whose cones the taps of
error_sum_s1[33:31] lengthen by their load. The leakage ECO had kept only
the two join endpoints, and had swapped the shift registers' cones, which
left error_sum_s1[31] at +61.1 ps at 800 ps after the trial. The leakage ECO
now keeps the cones of events_q[3], ahb_hrdata[0], error_ki_s2 and
error_kp_s2 (66 endpoints) at the base's Vt and fails if any of them has
under 60 ps of setup at SS (commit d671afd). On the release 1.3 bases the
worst of them is +156.5 ps at 1.125 GHz and +135.8 ps at 1.25 GHz
(leak.rpt), and cell leakage at SS ends at 0.318 and 0.438 mW.

7 Trial on the release 1.3 bases
--------------------------------

The stage ran again on the local build of commit f6381fb, whose layouts
are those of the release 1.3 build (the same final DEFs). That build has
the RTL fix of the run record "Phasor memory write at the end of a scan",
and revision B's copy (make revb) carries it too. The start DEFs have the
SHA-256 prefixes bde41a02 (capers_cdr_leak) and 0cbd8c4c
(capers_cdr_fast_leak). The digests were made from these starts with make
metal_digest before the stage ran, and the commands were

.. code-block:: text

   make revb
   make GRADE=capers_cdr THREADS=4 metal_digest metal
   make GRADE=capers_cdr THREADS=4 metal_equivalence_bad metal_digest_bad
   signoff run signoff/capers_cdr_revb.toml -j 4 --only frozen --out build/lead/frozen_capers_cdr_revb

and the same for capers_cdr_fast and capers_cdr_fast_revb. The clamp joins
at the OA211 B pin ahead of events_q[3] in both grades. In the released
grade REVISION joins the AO32's read-value pin ahead of ahb_hrdata[0], as
in the first trial. In the fast grade synthesis now folds bit 0's read
value into two load products of an AO332, so the stage stopped at first
("no AND-OR with one load product of two nets"). It now adds the decode at
the register's D pin as one more product with the load enable that every
load product holds (commit b565c80), and the fast grade's ECO uses 14
spares against the released grade's 12. The longest new nets are the
saturation term (22.1 um in both grades, on M5 and on M7) and, in the fast
grade, the decode's last AND (46.8 um) and the load product (23.2 um, from
spare_lanes_01).

The table gives setup at SS and hold at FF in ps, before and after the ECO,
on the rows of section 3.

====================================  ===================  ================  ===================  ================
item                                  1.125 GHz setup SS   hold FF           1.25 GHz setup SS    hold FF
====================================  ===================  ================  ===================  ================
events_q[3]/D                         +382.3 / +382.4      +46.7 / +51.5     +196.3 / +196.4      +46.2 / +50.0
OA211 B, loop_sat's join pin          +648.2 / +486.1      +46.7 / +51.5     +563.4 / +385.3      +46.2 / +56.5
error_sum_s1[33]/QN                   +156.5 / +142.7      +17.7 / +23.8     +135.8 / +109.1      +23.7 / +33.8
error_sum_s1[32]/QN                   +172.3 / +133.1      +21.0 / +35.2     +181.7 / +141.6      +22.8 / +39.0
error_sum_s1[31]/QN                   +168.0 / +146.3      +22.0 / +31.6     +174.3 / +150.0      +13.4 / +24.2
enabled_s3/QN                         +508.9 / +494.8      +27.3 / +32.6     +476.5 / +462.2      +29.4 / +34.4
closed_control[1]/QN                  +544.7 / +532.2      +26.8 / +30.6     +457.1 / +439.4      +26.8 / +33.2
loop_sat/QN                           +648.2 / +594.4      +17.5 / +19.7     +563.4 / +497.8      +24.5 / +30.3
ahb_hrdata[0]/D                       +753.9 / +714.8      +58.3 / +52.1     +793.5 / +727.6      +57.4 / +68.9
====================================  ===================  ================  ===================  ================

Every lengthened endpoint keeps more than 100 ps at SS after the ECO, the
worst +109.1 ps through error_sum_s1[33] at 1.25 GHz, and hold after the
ECO is +19.7 ps or more on every timed item. The released grade changes M2
to M6 and V1 to V5, where M6 and V5 carry one existing decode net. The fast
grade changes M2 to M7 and V1 to V6, where M7 and V6 carry the saturation
term, the decode's last AND and the read-data load enable (net1418), which
takes the new product's input. The base layers kept their digests, and no
instance moved.

===================================  ========================  ========================
check                                capers_cdr                capers_cdr_fast
===================================  ========================  ========================
equivalence with revision B's RTL    EQUIVALENT, exit 0, 33 s  EQUIVALENT, exit 0, 35 s
start's netlist against revision B   NOT-EQUIVALENT, exit 1    NOT-EQUIVALENT, exit 1
sign-off frozen check                PASS, 10 of 10 items      PASS, 10 of 10 items
cells added, removed, moved,         0, 0, 0, 0                0, 0, 0, 0
resized
nets rerouted                        29                        35
start with one cell moved            refused                   refused
===================================  ========================  ========================

This time the frozen check ran on the configurations as committed, whose
start is build/GRADE_leak/final.def.

8 Open and not run
------------------

Only the frozen check of the sign-off ran on the ECO layouts. The bench and
the faults on the ECO's netlist, crossings, the DRC and LVS decks, slew and
load limits, antennas by the sign-off, IR drop, the hand-off views and the
own checks were not run, and neither revision B configuration was signed
off. Slack here is the flow's timing with its own extraction, which read
about 5 ps under the sign-off's on the leakage ECO. Holding the touched nets
to M2 to M5, which would spare one or two masks, was not tried.
