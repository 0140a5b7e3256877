.. ============================================================================
.. mends_1_7.rst : snapshot hold, posts in a core reset, scan_en timing
.. ============================================================================

=====================================================================
Run record: Snapshot hold, posts in a core reset and scan_en timing
=====================================================================

Two functional faults of the RTL and one gap in the constraints were mended
in every configuration, and every layout was built again for them. This
record gives the causes, the runs that showed each fault and its mend, and
the development layouts. Every run used THREADS = 4. Setup is at SS and
hold at FF in ps.

1 Snapshots that mixed two windows
----------------------------------

The core sent a status snapshot for any event in its copy, also between a
searched window's completion and the end of its loops. WINDOWS and APPLIED
already counted the window then, while h*, W*, theta, D and A still held
the previous window's results or were being updated one after the other. A
framing error in the cycle after a window's last pair (the long last block
of specification, section 3.1) therefore sent W* of the previous window
with WINDOWS of the new one, and the documented procedure of reading
WINDOWS before and after could not tell. The same held for revision B's
copy and both derivatives, which carry the same register.

cdr_cdc now holds every send from the cycle after a window's completion
until the cycle after its loop_done, which every completed window reaches,
searched or not, before the next one completes (an assertion holds this).
The events of that span go with the loops' snapshot, so an event can reach
ERRORS up to the loop latency later than before (specification, section
6.4). The reference model holds its sends in the same span.

The framing case gained two scenarios that read every snapshot register
inside the loops of a window that a stray pair follows (test plan, section
2). The runs below used ``signoff run ... --only lock,design,bench`` or
``--only lock,design,bench,faults``.

=================================  ===============================================
tree                               result
=================================  ===============================================
RTL before the mend, new cases     FAIL, bench 15 of 16: "framing: stim line 8016:
                                   read of 0x04c gave 0000000c, expected 0000000b"
mended RTL, new cases              PASS, bench 16 of 16
mended RTL, faults                 snapshot_during_loops caught by framing; faults
                                   5 of 5 (capers_cdr), 8 of 8 (both revision B
                                   configurations and the compact), 10 of 10
                                   (low-power derivative)
=================================  ===============================================

The torn PHASE (the new D with the old theta) lives for about two core
cycles around phase_valid, inside the cases' quiet time around a send, so no
case reads it. The framing case reads the same cause earlier in the loops.

2 Posted writes ended by a core reset
-------------------------------------

An APPLY or hypothesis 7 write that waited for a set or commit in flight
left the wait for the access phase whatever the core reset did. A core
reset clears the crossing at E0 + 2 of hclk, which ends the wait at once,
so the write ended with OKAY inside the reset and its set or commit was
dropped. cdr_ahb_regs now takes the address phase's decision again when the
wait ends: ERROR while the core is in reset, else the access. The locked
testbench runs a case's commands one after another, so it cannot start a
core reset while a write waits, and the RTL before the mend passed all
twelve of its runs.

An own directed bench (tests/post_reset, test plan, section 4.1) posts two
APPLYs or two hypothesis 7 writes back to back, one pair behind a search,
and lowers core_rst_n 0 to 7 hclk cycles after the second write's address
phase, at four core_clk phases.

======================================  ===============================================
run                                     result
======================================  ===============================================
``make post_reset_check``               PASS, 216 tries: 104 waits ended inside the
                                        reset with ERROR, 88 outside with OKAY, 24
                                        without a reset
``make post_reset_check_bad`` (the      refused: 208 failed checks, the second write
old wait exit patched into a copy)      OKAY at E0 + 2 or 3 and STATUS 0000000b or
                                        0000000d, busy with CORE_RESET
both on revision B's copy               PASS and refused, with the same outcomes
======================================  ===============================================

By the delay of the reset after the second write's address phase (0 to 7
hclk cycles), the second APPLY got E E O O O O O O and the second
hypothesis 7 write E E E O O O O O at every phase (E for ERROR, O for
OKAY). Behind a search every delay gave ERROR. The bench ran at 888 ps only
and on RTL only.

3 scan_en in the shift mode
---------------------------

The shift mode held scan_en at 1 by case analysis, so nothing timed its
paths to the SE pins or to the clock gates' test enables. The mode now
leaves it free with test_mode at 1. The first sign-off of that mode
(capers_cdr_lp_leak, ``--only slack,clocks,electrical,sdc,constrained,exceptions``,
on the first development layout) failed twice.

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   fail hold/shift/SS: -0.1172 ns (at least 0), scan_en to u_search.u_lane_0.u_lane.re_re_low_s2[16]$_DFF_P_/SE; 4 of 24829 endpoints miss
   fail hold/shift/FF: -0.073478 ns (at least 0), scan_en to u_search.u_lane_0.u_lane.re_re_low_s2[16]$_DFF_P_/SE; 93 of 24829 endpoints miss

The worst path was launched by the budget against hclk, whose reference
register's clock arrived at 144 ps at SS, and captured by a core_clk flop
clocked at 262 ps whose SE pin sat on the port net itself. Three causes
added up. The hclk budget was also checked at the core_clk registers. The
layout stages time the functional mode only, where scan_en is constant, so
the port got no buffer and no stage repaired these paths. With the core_clk
budget alone the same pin still missed by 40.1 ps at SS.

The mode now gives scan_en one budget at core_clk's mean arrival, which also
times the hclk registers, since both clocks run in phase at 10 ns. The scan
stage ends the scan_en tree with a buffer at the port, and the repair and
global route stages repair hold once more with the shift constraints. On the
rebuilt layouts the same groups passed on capers_cdr_lp_leak,
capers_cdr_revb, capers_cdr_fast_revb and capers_cdr_compact_leak, and on
capers_cdr (``--only slack,sdc,constrained,exceptions``, layout of commit
999f563) scan_en's paths gave the figures below.

=====================================  ===========  ===========
scan_en, shift mode, capers_cdr        SS           FF
=====================================  ===========  ===========
hold, scan flop SE pins                +65.4 ps     +25.9 ps
hold, clock gate test enables          +303.1 ps    +150.5 ps
setup, worst (a clock gate's enable)   +6.895 ns    +7.429 ns
=====================================  ===========  ===========

The shift repair in the global route stage found no violation but padded
645 ends that met hold narrowly, with 347 buffers (capers_cdr), which the
functional repair had already padded. With the fast grade this took the
lanes region to 65.0% of its area with spares, and the own layout check
failed it against its limit of under 65% in the second release 1.7 run. The
shift repair now mends only the ends that miss its 10 ps margin
(``-hold_missed_only``): 2 or 3 buffers at the repair stage and none at
global route. The fast grade's lanes region came to 64.7% and capers_cdr's
to 64.5%. The shift models carry scan_en's setup and hold arcs to both
clocks, and the arc comparison found them within 0.005 ps of flat timing.

4 Development layouts
---------------------

The low-power derivative's tree stage failed at first: after two passes of
tap choice u_accum_y.u_bank0's wclk ended +34.5 ps from the mean register
arrival, over the stage's 25 ps, because taps chosen after it loaded the
nets above it. A third pass brings it to +22.9 ps, with the port registers
within 19.6 ps. The leakage ECO and revision B's metal-only stage ran
unchanged on the new layouts, and revision B's start digests were written
again from the new leakage ECO layouts. The table gives the flow's own
figures of the development build of commit 3fc2f7a, whose layouts the
release 1.7 digests hold.

=========================  ==========  ==========  ==========  ==========
layout                     setup SS    hold FF     setup FF    hold SS
=========================  ==========  ==========  ==========  ==========
capers_cdr                 +45.5       +9.9        +264.0      +24.8
capers_cdr_leak            +9.5        +9.5        n/r         n/r
capers_cdr_revb            +9.5        +9.5        +242.3      +24.5
capers_cdr_fast            +52.3       +9.8        +209.1      +25.5
capers_cdr_fast_leak       +9.8        +9.7        n/r         n/r
capers_cdr_fast_revb       +9.7        +9.7        +186.8      +25.5
capers_cdr_compact         +48.8       +9.4        +270.9      +25.6
capers_cdr_compact_leak    +9.5        +9.4        n/r         n/r
capers_cdr_lp              +38.3       +8.9        +260.1      +25.3
capers_cdr_lp_leak         +9.5        +8.9        n/r         n/r
=========================  ==========  ==========  ==========  ==========

The layouts of commit 999f563, before the port buffer's net was renamed and
before the shift repair was narrowed, gave +49.1, +51.0, +71.6 and +46.6 ps
of setup at SS on the four base layouts.

The sign-off figures of the same layouts are in the run record "Release
1.7".
