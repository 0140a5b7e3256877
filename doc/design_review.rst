.. ============================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ============================================================================

========================
Capers-CDR design review
========================

1 Method
========

The plan was reviewed before design work by reviewers with no part in it,
who had only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second review of the
plan worked six further cases by reading only. Each finding below gives the
failing case, its severity, the fix now in the specification and the test or
run that covers it. Test names are the testbench runs (+test=NAME) and the
model's cases in tests/cases.

2 First review
==============

The first review's findings are listed below.

=====  ==========================================  ========  ================================================  ==========================================
id     failing case                                severity  fix                                               cover
=====  ==========================================  ========  ================================================  ==========================================
R1     Bins loaded back to back. The next write    high      A hypothesis 7 write copies the slots and bin     phasors: every bin loaded back to back,
       changes the staged slots while the commit             into a commit register that alone feeds the       during a search and while idle, searches
       of the previous bin is in flight.                     crossing. A further h = 7 write waits.            checked against the model.
R2     APPLY held for up to a window while its     high      The core acknowledges at once into a pending      apply: two APPLYs in one window, a
       registers and a second APPLY change it.               copy. APPLY copies the registers into a set       register write right after APPLY; the
                                                             register written only by APPLY, so later          bench's directed APPLY at a window end.
                                                             register writes need not wait.
R3     A reset of one domain alone leaves a        high      Handshake registers on both sides are reset by    resets: each reset alone, both, at the
       toggle differing from its partner; the                core_rst_n only. Every lag is stated in exact     minimum length, across each cycle of a
       reset lags were unstated.                             cycles (specification 7.2).                       transfer, first access after each.
R4     ANGLE and the polarization loop both own    medium    ANGLE loads only with ANGLE_LOAD or with the      apply: gains re-applied with the loop
       the angle.                                            loop disabled. The snapshot carries A.            running; the angle holds.
R5     The block at which the rotation changes     medium    Coefficients change only at a window start,       gaps_pol: random gaps with the loop
       depends on pipeline latency.                          from the armed angle (specification 5.3).         running, bit for bit against the model.
R6     ERRORS could never be cleared.              medium    Events per window, sticky copy on hclk only,      framing: clear after a framing error,
                                                             clear and event in one cycle: the event wins.     clear meeting an event.
R7     theta and the angle saturated.              medium    Both wrap modulo 2^16.                            wrap_sat: theta through several wraps.
R8     A long last block is searched before its    medium    A block completes at its 64th pair; a stray       framing: short, long, long last block
       error is seen.                                        pair counts against the following window.         with a long gap, bin_start mid-block.
R9     Clock tree sized for slew at the typical    medium    SDC clock-path limit of 80 ps, tree built to it   own_clock_slew in make signoff, seen to
       corner.                                               at the slow corner, slew read at every clock      fail with a weak clock buffer (BUFx2).
                                                             pin at each corner and mode.
R10    A WINDOW range check made a path from       medium    One wait state, check on registered data;         window_limits: WINDOW 7, 8, 256, 257;
       HWDATA to HRESP.                                      outputs from registers.                           functional timing shows no port-to-port
                                                                                                               path.
R11    The lanes region was denser than stated.    medium    Lanes region from 0.30 W, 160-bit phasor          floorplan check reports each region's
                                                             registers, outline frozen under about 65% per     density at placement and on the final
                                                             region. The control region is capped at 58%       layout in make signoff (run record
                                                             during global placement.                          "Control region over its density
                                                                                                               ceiling").
R12    The RVT floor had no margin behind it.      medium    500 ps of LVT logic per stage outside the         Vt-mix report at each placement; trial
                                                             lanes; hclk, crossings and hold buffers RVT.      RVT swap at placement (run record
                                                             The leakage ECO swaps by slack on the routed      vt_pool); own Vt check with the 30%
                                                             base.                                             floor on the ECO's layout in make
                                                                                                               signoff (run record "Leakage ECO on
                                                                                                               the routed base").
=====  ==========================================  ========  ================================================  ==========================================

3 Second review
===============

Each of the six cases below held for the plan, and the specification was
changed as the fix column says.

=====  ==========================================  ========  ================================================  ==========================================
id     failing case                                severity  fix                                               cover
=====  ==========================================  ========  ================================================  ==========================================
S1     Adding delta(h*) as an offset: once the     high      D integrates DELTA[h*] and the words are          wrap_sat: D integration with the hold
       interpolators remove the DGD, the next                theta + D and theta - D. A hold flag skips the    flag, against the model.
       window selects zero delay and the                     D update for the window after a change.
       correction switches off.
S2     A pending set changed the previous          high      Each window's set is copied at its completion     apply: APPLY pending at a window end;
       window's result, depending on input gaps.             for its search and loops. An angle load           workload with back-to-back windows.
                                                             discards updates of earlier windows.
S3     hresetn cleared the configuration while     high      The set register is written only by APPLY and     resets: hclk reset with an APPLY in
       the core was capturing it.                            reset only by the core reset.                     flight; the set still applies.
S4     An AHB write in the first cycles after      medium    The address-phase capture and hreadyout stay      resets: address phase at R0 + 1 held
       hresetn was accepted and lost.                        out of the delayed reset; an early transfer is    in wait states and served.
                                                             held in wait states until R0 + 2.
S5     Events during a snapshot in flight were     medium    Events move into the snapshot register when the   framing: event during a snapshot in
       erased on the acknowledge.                            request is sent; nothing is cleared on the        flight.
                                                             acknowledge.
S6     The n + 2 rule for the rotation failed      medium    Only completed windows are numbered. Update n     gaps_pol: framing error after a
       after a discarded window.                             is used from the first start after completed      completed window, rotation against the
                                                             window n + 1.                                     model.
=====  ==========================================  ========  ================================================  ==========================================

4 Found in verification
=======================

The testbench and the own checks found the faults below in the RTL. They
were fixed at the cause, and the specification states the rule. V3 was
found by the gate-level runs of the release 1.3 build, after the RTL
freeze.

=====  ==========================================  ========  ================================================  ==========================================
id     failing case                                severity  fix                                               cover
=====  ==========================================  ========  ================================================  ==========================================
V1     A core reset cleared the snapshot request   high      hclk drops snapshot arrivals while it sees the    reset_core: a minimum-length core reset
       toggle while its partner held 1, and hclk             core reset, and the core sends no snapshot in     with E0 in each sixth of the hclk period.
       took the change for a new snapshot. A                 reset.
       stale FRAMING reached ERRORS.
V2     The AHB slave could power up in its held    high      In reset a transfer is held only over the edge    reset_ahb and reset_both from random
       state with hreadyout low. With hready tied            after the one that sampled its address phase.     start states; the four-state reset check
       to hreadyout the state held itself, and a                                                               with hready tied to hreadyout.
       random transfer was served after reset.
V3     At the first core_clk edge after a scan     high      commit_write is gated by the core reset, and      reset_both on the final netlists of both
       shift the commit handshake held shifted               specification section 4 states the rule (run      grades in the sign-off's gate-level
       values, and the phasor memory took a                  record "Phasor memory write at the end of a       check, from three random starts and all
       random write while the core was in reset.             scan").                                           ones.
=====  ==========================================  ========  ================================================  ==========================================

5 Found in layout
=================

Reading the release 1.0 build turned up the two faults below in the layout
flow and its checks. They were fixed at the cause.

=====  ==========================================  ========  ================================================  ==========================================
id     failing case                                severity  fix                                               cover
=====  ==========================================  ========  ================================================  ==========================================
L1     The clock-slew check passed a layout with   high      One extraction (flow/extract.tcl) with the        own_clock_slew on the sign-off's SPEF of
       four clock pins over 80 ps at SS. It                  platform's cut resistances, equal to the          each corner and own_parasitics, both in
       extracted the layout itself with no cut               sign-off's. The check reads the sign-off's        make signoff; both seen to fail on the
       resistances, 3.4 ps under the sign-off's              SPEF, the final stage stops on a pin over the     release 1.0 layout. Release 1.1 run:
       parasitics. The macro taps had slowed a               limit, macro taps are judged by the tapped        run record "Clock-path slew on the
       level-2 tree net.                                     net's slew, and the repair stages size up slow    sign-off's parasitics".
                                                             clock drivers.
L2     The M7 to M8 cuts were thinned to 12 a      medium    The generated arrays of 140 cuts a crossing are   Release 1.1 run: drc, grid and ir; run
       crossing on M8 tabs to quiet an unjudged              restored. V7.M8.AUX.2 stands as a stock class     record "Stock markers of rule
       marker class whose check is misdrawn.                 on every V7 cut, as V6.M7.AUX.2 does on V6.       V7.M8.AUX.2", sections 5 and 7.
=====  ==========================================  ========  ================================================  ==========================================

6 Review of the speed grade
===========================

The plan's speed grade at 1.25 GHz was reviewed against the requirements
and the plan by a reviewer with no part in it. Three findings changed the
plan and one was not taken. Their ids here (SG1 to SG4) follow the order of
that review.

=====  ==========================================  ========  ================================================  ==========================================
id     failing case                                severity  fix                                               cover
=====  ==========================================  ========  ================================================  ==========================================
SG1    The fast grade had no closed database and   medium    Two configurations, capers_cdr_fast and           Both fast configurations in the release
       no leakage ECO of its own, so neither a               capers_cdr_fast_leak, under the same limits.      1.2 run of make signoff, and the own
       signed-off base nor the cost of the                   The ECO runs on the grade's routed database       Vt-mix check with the 30% RVT floor on
       recovery could be shown.                              with a [frozen] table, as for the released        the ECO's layout (run record "Release
                                                             grade.                                            1.2").
SG2    The stage budgets were not derived again    high      Specification section 12 derives 736 ps a         The release 1.1 layout timed at 800 ps
       at 800 ps, and the squarer stage of                   stage, 565 ps in the lanes and 435 ps of LVT      by unit and class (run record "Release
       u_tone was already over its own.                      logic elsewhere. The squarer's clock-gate         1.1 base layout at core_clk 800 ps"),
                                                             branches are balanced first (flow/cts.tcl),       the fast grade's stage timing and gate
                                                             and a split of the stage is the first RTL         branches (run record "First layout of
                                                             candidate if physical means fall short.           the 1.25 GHz grade at 800 ps"), and
                                                                                                               its sign-off slack in the release 1.2
                                                                                                               run.
SG3    The locked testbench would have run the     medium    design_fast.json gives core_clk 0.8 ns, so        The fast grade's bench and gate-level
       fast grade at the released clock ratio,               every bench run, the gate-level runs and the      runs and its power from the 800 ps
       so a reset length or status window short              workload for power run at 800 ps. Every           workload (run records "The locked
       by a cycle at 800 ps would go unseen.                 cross-domain figure of the specification holds    testbench at the 800 ps clock ratio"
                                                             at both ratios (section 7.2).                     and "Release 1.2").
SG4    LANES = 5 gains no cycle over four lanes    n/a       Not taken. The requirements set the lane count    Trial synthesis of 4, 5 and 6 lanes
       (two passes in both), so the fifth lane               by trial synthesis to come nearest the planned    (run record "Trial synthesis and
       adds about 4,500 cells.                               size, and five lanes did. The outline was         LANES"); the bench at five lanes.
                                                             derived from the five-lane netlist, and the
                                                             fast grade is the same design.
=====  ==========================================  ========  ================================================  ==========================================

SG3 found a fault in the locked testbench. At 800 ps four hclk cycles take
12 or 13 core cycles, depending on the phase of hclk, and the bench fixes
the release of a minimum core reset at 12. Its reset_core and reset_both
runs therefore fail at 800 ps on the RTL and on every netlist, which stops
the fast grade's coverage and mutant checks too. The testbench now predicts
the release from both counts (run record "The testbench's clock-ratio
patch"), and in the release 1.2.1 run every bench, gate-level, coverage and
mutant check passed at both periods, with the bench's own release check
seen to fail on a release one cycle early or late at both.

7 Review of the spare cells and revision B
==========================================

The plan of the spare cells in the base layers and of revision B as a
metal-only ECO was reviewed against the requirements for faults in
operation, at limits and mode changes, and against the budgets. Five
findings came back, B1 to B5. Four changed the plan, and the fifth was
partly taken.

=====  ==========================================  ========  ================================================  ==========================================
id     failing case                                severity  fix                                               cover
=====  ==========================================  ========  ================================================  ==========================================
B1     The clamp of e had no valid qualifier.      high      The term is enabled_s3 & TIMING_EN & (e           The patched bench's wrap_sat case: e
       error_sum_s1 holds for the rest of the                clamps), the one-cycle valid of the stage that    clamps in window n with KI and KP shifts
       window, so one clamp would be reported in             takes e >>> KP, and joins the event copy in the   of 31, window n + 1 is clean, ERRORS
       two windows, and a write-one clear or a               cycle in which the registered clamp of I          cleared stays clear, TIMING_EN applied
       re-applied TIMING_EN would raise it again.            arrives (eco/revb/rtl.patch, specification        again over the held sum raises nothing
                                                             2.7).                                             until a new window clamps. The fault
                                                                                                               that drops enabled_s3 fails it. Sign-off
                                                                                                               --only lock, design, bench, coverage,
                                                                                                               mutants, faults on capers_cdr_revb and
                                                                                                               capers_cdr_fast_revb: all passed (test
                                                                                                               plan section 6).
B2     The metal-only claim was checked against    high      A digest of each grade's hand-off layout          The revision B stage checks its start
       a rebuild, not against the released base              (every instance's master, place and               against eco/digest/GRADE.json and stops
       layers, so a changed tool or script could             orientation, and each base layer of the GDS),     on a difference. make metal_digest_bad
       move base cells while the frozen table                made by scripts/base_digest.py from the release   moved one cell by one site and was
       still passed.                                         1.3 build and committed.                          refused at both grades (run record
                                                                                                               "Revision B trial ECO").
B3     The ECO's timing was planned on the new     medium    The clamp joins in the event copy's cone, one     The trial on both grades' release 1.3
       branch, not on the cones that it                      gate before events_q[3], not at loop_sat's        bases: every lengthened endpoint keeps
       lengthens. loop_sat's input ends in a                 input. The leakage ECO keeps the cones of the     over 100 ps at SS after the ECO (run
       32-bit carry, and a metal-only ECO can                endpoints that the trial found lengthened         record "Revision B trial ECO"). The
       neither resize nor swap a cell.                       (events_q[3], ahb_hrdata[0] and the gain shift    leakage ECO report lists the 66 kept
                                                             registers, which the taps of error_sum_s1         endpoints (at least 156.5 ps at
                                                             load) at their base Vt, at 60 ps or more.         1.125 GHz and 135.8 ps at 1.25 GHz).
                                                                                                               Revision B's sign-off slack is for its
                                                                                                               own release.
B4     The spare register was not a scan flop,     low       Each group's register is SDFHx1_ASAP7_75t_L,      The own layout check lists every spare's
       so a later ECO that used it would add a               the scan swap's flop, with clock, data, scan      master, place, status and ties, and
       functional flop off the scan chains.                  enable and scan input tied low.                   refused a DEF with a spare moved and one
                                                                                                               with a spare input untied (make
                                                                                                               own_layout_bad).
B5     The planned case could not show the         n/a       Shifts of 31 keep I and u in range, so the case   A fault entry for each point in both
       clamp of e alone, and two revision A                  shows e alone. The two reversed checks (0x064     revision B configurations, each
       checks cannot be kept.                                reads 0, an e-only clamp sets no event) carry     reverting the point in the patched RTL
                                                             over with revision B's values, and each point     and caught by the patched bench (faults
                                                             reverted must fail the patched bench.             7 of 7 at both grades).
=====  ==========================================  ========  ================================================  ==========================================

The first part of B5 rested on reading KI and KP as signed gains. They are
right shifts (specification 2.7), so that part is not a fault.

8 Review of the compact derivative
==================================

The plan of the compact derivative (specification section 13) was reviewed
against the requirements and the measured figures of release 1.4 by a
reviewer with no part in it, for faults in operation, at limits and mode
changes, and against the budgets. Three findings came back, C1 to C3, and
all three changed the plan. The reviewer recomputed the outline (372 rows by
2,976 sites, 16,141 um2) and the bank channels (17.0 um) and found them
right. The review also raised the estimate of the lanes' density to about
71%, because the regions shrink with the outline. The first layout run
measured 65.8% at detailed placement. Where the review worked from
estimates, the cases below give the figures of the released LEF and of that
run.

=====  ==========================================  ========  ================================================  ==========================================
id     failing case                                severity  fix                                               cover
=====  ==========================================  ========  ================================================  ==========================================
C1     The release run could not show that the     high      The compact's floorplan, pins, tree and taps are  make layout_digest_check in make signoff
       six released layouts are unchanged. The               stage scripts and settings of its own in          on all six layouts. A layout with one wire
       committed digests of release 1.3 hold                 flow/compact, selected by its design              moved was refused (make
       instances and base layers, which a                    description. scripts/layout_digest.py writes a    layout_digest_check_bad).
       metal-only ECO leaves equal, and the base             digest of every GDS layer and every routed net
       layouts had no digest at all. If a rebuild            of each of the six release 1.4 layouts, base
       routed one net of capers_cdr along another            layouts included. make signoff rebuilds the six
       path, the wire would carry into                       and checks them against the committed digests of
       capers_cdr_leak and capers_cdr_revb, every            release 1.4. It covers all eight configurations,
       digest would still match, and the verdicts            or those in SIGNOFF_LIST.
       of release 1.4 would rest on wires that
       are no longer there. Tree or buffer
       changes made in the shared stage scripts
       would do the same.
C2     Pins scaled with the outline break the      medium    Every pin keeps its released edge, layer, order   The footprint check holds the offsets to
       abutment with the equalizer. Scaling by               and offset from the southwest corner where that   the pin table to the nm, and the names,
       100.44 / 106.11 moves bin_data[0] from                offset lies at least 1.0 um inside the end of     edges, layers and order to the released
       21.840 um to 20.673 um and bin_data[79]               its edge (specification 13.5). 237 of 239 do.     LEF. On the placed design of the first
       from 70.044 um to 66.301 um, so every bin             scan_in[15] and scan_out[15] move in order along  layout run it refused one pin off its
       pin misses the equalizer's unchanged pin              the south edge. The pin table is generated from   table offset (phase_valid 48 nm out) and
       by 1.1 to 3.7 um. The fix would be a                  the released LEF and the compact floorplan and    two pins swapped (bin_data[0] and
       re-pin of the other block or a routing                committed with its generator.                     bin_data[2]).
       channel outside the 400 ps input delay.
C3     The footprint check would compare the       medium    The specification states the compact's own        make footprint_check on both compact
       compact with itself, and its outline                  targets (section 13.7) and the die ceiling of     layouts in make signoff and on the placed
       targets were unstated. With the compact's             16,150 um2 is in its limits.                      design in CI. On the placed design of the
       own LEF as the footprint, a floorplan that            scripts/footprint_check.py derives the outline    first layout run it passed its nine checks
       kept the rule of 0.2 W by 0.25 H would                again from the netlist and the cell and macro     and refused a keep-out of 0.2 W by 0.25 H
       give a 32.141 x 25.110 um keep-out, 1.83              LEFs, holds the keep-out to the released LEF's    (32.141 x 25.110 um).
       um and 1.62 um short of the monitor's                 and to 0.2 W by 0.25 H, the pin names, edges and
       space, and every listed check would pass.             order to the released LEF and the offsets to the
       Held to the released targets instead, the             pin table. The released layout check takes the
       layout check fails the compact's front end            compact's targets with --targets compact.
       (66.4%) and lanes (65.8%) on the 65%
       ceiling.
=====  ==========================================  ========  ================================================  ==========================================

9 Review of the low-power derivative
====================================

The plan of the low-power derivative (specification section 14) was given
with the requirements and the measured figures of release 1.5 to one
reviewer who had no part in it, for faults in operation, at limits and mode
changes, and against the budgets. Three findings came back, D1 to D3, and
all three changed the plan. The reviewer recomputed the power from the kit's
macro views and the workload's accesses and found 6.375 of the 13 macro
clock pins' worth of edges doing work, so the gates save about 20.1 mW and
bring the leakage ECO's 77.61 mW to about 57.5 mW, against the goal of
64 mW. The reviewer checked that every gate enable is the signal that
drives its macro port, and found no fault in operation at bank role
changes, at phasor commits during or between searches, at either reset, at
WINDOW 8 or 256, with gaps in bin_valid, or in shift. The findings are
listed below.

=====  ==========================================  ========  ================================================  ==========================================
id     failing case                                severity  fix                                               cover
=====  ==========================================  ========  ================================================  ==========================================
D1     The gate cannot drive a macro clock pin     high      Each gate drives the compact's sized macro clock  own_clock_slew at every macro clock pin
       within the slew limits. cdr_clock_gate is             buffer for its pin, and the buffer drives the     and at the gate and buffer before it, in
       a dont_touch ICGx1. Driving one macro                 pin (specification 14.6). The taps are priced     every corner and mode, and the sign-off's
       clock pin (25 fF) at SS with 20 ps of                 with the gate's and the buffer's delay.           slew check, on both layouts. Worst slew at
       input slew, it gives about 357 ps of rise                                                               a macro clock pin at SS: 38.6 ps
       slew and 179 ps of delay (220 ps of slew                                                                (u_accum_x.u_bank1.u_macro/wclk) on both
       at TT, 149 ps at FF), against the 80 ps                                                                 layouts in the development runs, within a
       clock-path limit and the macro view's                                                                   tree whose worst pin is a gate's clock pin
       227 ps. Repair cannot resize it, and the                                                                at 59.3 ps.
       leakage ECO's [frozen] table keeps the
       tree.
D2     The enable paths are tighter than the plan  medium    The enable paths are budgeted at the trial        The clock-gating setup and hold checks at
       said. The search's read enables are                   placement against the gates' clock pins           SS and FF in sign-off, and the own access
       combinational (issue is close_start &                 (specification 14.5). A short one is fixed by     check, which must show the accesses
       ENABLE or busy) and run from u_accum_c's              registering the search's read enables in          unchanged if the enables are registered.
       close register through u_search to the X              cdr_search, computed one cycle ahead from the     Worst enable slack at the trial placement:
       bank gates about 90 um away. The gate's               same terms.                                       288.0 ps after the lead (phasor memory),
       clock pin leads the macro pin by the gate                                                               so the enables stay combinational. At
       and buffer delay (about 70 to 80 ps at                                                                  sign-off in the development runs: setup
       SS), and its setup is 55 to 75 ps against                                                               +191.8 ps at SS on capers_cdr_lp and +19.3
       the macro's 50 ps, so the path has about                                                                ps on capers_cdr_lp_leak, both at the
       90 ps less than the compact's path to                                                                   phasor memory's gate, and hold at least
       ren_in.                                                                                                 +103.7 ps at FF on both (run record
                                                                                                               "Low-power derivative", section 4).
D3     The compact's tree stage would cut the      medium    The derivative has its own tree stage in          The own layout check, seen to fail once on
       gates out. flow/compact/cts.tcl takes                 flow/lp, which keeps each chain of gate, buffer   a layout with one macro pin hung straight
       every macro clock pin off its net and                 (named by its pin) and macro clock pin, and taps  on the tree ("macro clock gates:
       hangs it on a new buffer at a                         the register tree at the gate's clock pin. The    u_accum_x.u_bank0.u_macro/rclk is reached
       register-tree tap. Run on the derivative,             own layout check fails when a macro clock pin is  from port core_clk on net core_clk, not
       it leaves the gates driving nothing, so               not reached from its own gate through buffers     from
       the macros are ungated (about 77.6 mW) and            alone. The buffer-drop check follows the new      u_accum_x.u_bank0.u_gate_rclk.u_icg"), and
       the netlist differs from the RTL. CI                  names.                                            the sign-off's equivalence of the final
       proves equivalence only up to global                                                                    netlist with the RTL.
       placement, so only make signoff would show
       it. The buffers are named by macro, so a
       register file's rclk and wclk buffers
       collide, and the buffer-drop check would
       find none of its pattern.
=====  ==========================================  ========  ================================================  ==========================================

The sign-off's power check on the workload gives 57.47 mW for capers_cdr_lp
and 57.10 mW for its leakage ECO in the development runs, against the
estimate of 57.5 mW and the goal of 64 mW.
