.. ============================================================================
.. bench_clock_ratio_patch.rst : testbench patch for both clock ratios
.. ============================================================================

==============================================
Run record: the testbench's clock-ratio patch
==============================================

The locked testbench fixes the release of a minimum-length core reset at
E0 + 12, which is wrong at the fast grade's 800 ps (run record "The locked
testbench at the 800 ps clock ratio"). The testbench changes only in its
locked copy, which takes a change from a patch that has landed and been
read. This record gives that patch and the runs on a patched copy. tb/ is
unchanged, and the lock check passes on all four configurations.

The patch is tests/bench_changes/clock_ratio.patch. It applies to
tb/capers_cdr_tb.sv from the project's root with ``patch -p1``, and the
patched file has the SHA-256

.. code-block:: text

   f2f95a6f04c385759b03d7a77b266f6a24abe4db608d24b456316ee0d6c8f21f

``make bench_patch_check`` applies it, without fuzz, to a copy of tb/ and
checks that hash. ``make bench_patch_check_bad`` shows it refused on a
testbench with one replaced line changed. Both run in CI (step
bench_patch). The runs below were made at commit 9123a1e, with the cases
of that commit.

1 The patch
===========

The patch changes three things. The first two are those the diagnosis
asked for. The third is a figure of the same kind that the reading of
section 2 found.

1. **Release of a minimum core reset.** A new function, core_reset_min_r0,
   predicts R0 from E0 with the bench's own edge times. It takes the
   assertion at the falling edge of core_clk before E0, finds the first
   hclk edge after it with hclk_edge_ps, starts from E0 + 12 and adds core
   cycles until the fourth hclk edge falls before the release edge
   (core_edge_ps). These are the two counts of specification section 7.2.
   The function reads no counter of core_reset_release_min, so it checks
   that task. reset_core and reset_both use it where they set
   R0 = E0 + 12. The check stays, and its text now names both counts and
   both cycles.
2. **Core clock.** The quarter period is rounded once,
   ``2 * longint'(period_ns * 250.0)``. +period_ns=0.8 now runs at 800 ps
   and 0.888889 at 888 ps (before: 804 and 892 ps). The half period stays
   even, so core edges stay on even and hclk edges on odd picoseconds.
3. **Core resets of the cases.** A CR command of a case held core_rst_n low
   for its count of core cycles and nothing checked the hclk count. At
   800 ps a count of 12 takes in only 3 hclk cycles at some phases. The
   run now fails when a case's core reset is under 12 core or 4 hclk
   cycles. The generator gives the resets case core resets of 13 cycles,
   which meet both counts at every phase of both grades, and refuses a
   shorter one (run record "Generated cases at both clock ratios").

2 Other figures that assume the released ratio
==============================================

The whole testbench (2,736 lines) and the AHB master (177 lines) were read
for a cycle count of one clock that stands for a time of the other. Where a
figure was in doubt it was measured in a scratch copy with printouts added,
on all 12 runs at seeds 1 to 16, at 800 ps and 888 ps. Items 1 and 3 of
section 1 were the only figures found to fail at 800 ps. The figures that
mix the two clocks and hold are in the table below, with the measured
margin at each period. Everything else counts one clock only (the window
and pair schedules, the hresetn tests, the AHB master) or uses the edge
arithmetic of both clocks (clock setup, the sixth-of-phase placement of
reset_core, the transfer placement of reset_both), which holds for any core
period under 2.5 ns.

=============================================  =======================  ======================  ======================
figure (test)                                  stands for               888 ps                  800 ps
=============================================  =======================  ======================  ======================
wait R0 + 2 + 64 + 100, read ERRORS            an event reaches         88.9 ns against         80 ns against
(reset_core)                                   ERRORS                   16.2 ns at most         14.9 ns at most
wait t + 60, expect FRAMING                    an event reaches         53 ns                   48 ns, taken 17 hclk
(reset_core, reset_both)                       ERRORS                                           edges before the read
snapshot offset 40 is fresh (reset_core)       a snapshot crossing      35.6 ns against 15 ns   32 ns against 15 ns
                                               completes
SNAPSHOT_WAIT_HCLK = 16                        a snapshot has landed    9 edges to spare        10 edges to spare
reset offsets -2 to 16 core periods after an   the sweep passes the     offsets 14 to 16        offset 16 reaches the
hclk edge (reset_core)                         APPLY acknowledge        reach it                seventh edge at every
                                                                                                phase, none to spare
offsets -24 to 12 around a snapshot            both outcomes occur      arrived at -24 and -9   arrived at -24 only
(reset_ahb)
hresetn after last + 12 with a commit          the commit still waits   26 edges                21 edges (2 needed)
waiting (reset_ahb)
E0 = t + 150 (reset_both)                      7 writes, a commit and   60 hclk                 54 hclk (about 20
                                               an APPLY fit before E0                           needed)
BUSY_POLL_LIMIT = 200 hclk                     a commit behind a        48 hclk at most         44 hclk at most
                                               search
master wait limit of 400                       wait states behind a     23 at most              20 at most
                                               crossing
watchdogs (case and directed)                  no run is cut short      longest 69.0 us of      63.5 us of 150 us
                                                                        150 us
=============================================  =======================  ======================  ======================

The reset offsets of reset_core are the tightest: at 800 ps the last offset
still passes the acknowledge at every phase, with none to spare. The
figure holds, so it was left as it is.

3 Runs on the patched copy
==========================

``make bench_patch`` copies the committed tree (``git archive``), applies
the patch, takes out of the copy's tb/pending the fast grade's rows that the
patch clears (the sign-off refuses a row under which nothing fails), links
the copy's build folders to the checkout's, and runs each configuration
there with the sign-off's ``--only design,bench,gatesim``, each with its own
out folder. The four configurations were run as::

    make bench_patch BENCH_PATCH_DIR=build/bench_patch_released \
        BENCH_PATCH_CONFIGS="capers_cdr capers_cdr_leak" BENCH_PATCH_JOBS=5
    make bench_patch BENCH_PATCH_DIR=build/bench_patch_fast \
        BENCH_PATCH_CONFIGS="capers_cdr_fast capers_cdr_fast_leak" BENCH_PATCH_JOBS=5

The layouts were those of release 1.2 (final.def with SHA-256 4286104c,
aa8a197e, 9b542c9f and 2b828512, synthesized netlists 306aeb20 and
388c4f84). Every run passed, as the table shows. The gate-level check runs
the 12 runs on the synthesized and on the final netlist of each
configuration, the leakage ECO's netlist in the _leak configurations, each
from four starts (seeds 1 to 3 and all ones).

====================  ================  ==============  ==============  ===============  ===============
configuration         applied period    design          bench           gatesim          verdict
====================  ================  ==============  ==============  ===============  ===============
capers_cdr            0.888 ns          PASS, 14 of 14  PASS, 16 of 16  PASS, 24 of 24   PARTIAL, exit 0
capers_cdr_leak       0.888 ns          PASS, 14 of 14  PASS, 16 of 16  PASS, 24 of 24   PARTIAL, exit 0
capers_cdr_fast       0.8 ns            PASS, 14 of 14  PASS, 16 of 16  PASS, 24 of 24   PARTIAL, exit 0
capers_cdr_fast_leak  0.8 ns            PASS, 14 of 14  PASS, 16 of 16  PASS, 24 of 24   PARTIAL, exit 0
====================  ================  ==============  ==============  ===============  ===============

The sign-off now reads, for the fast grade:

.. code-block:: text

   clock/core_clk: period_ns is 0.8; the runs applied 0.8 ns

and "period_ns is 0.888889; the runs applied 0.888 ns" for the released
grade (before: 0.804 and 0.892 ns).

**Released grade against the unpatched bench.** The same runs on a copy
without the patch (``make bench_patch BENCH_PATCH_APPLY=0
BENCH_PATCH_DIR=build/bench_control BENCH_PATCH_CONFIGS="capers_cdr
capers_cdr_leak" BENCH_PATCH_JOBS=4``) passed design 14 of 14, bench 16 of
16 and gatesim 24 of 24 on capers_cdr, with the runs applying 0.892 ns, and
the same on capers_cdr_leak. The released grade's runs thus have the same
outcome, item for item, with and without the patch.

4 Seed sweep
============

``make bench_patch_seeds BENCH_PATCH_DIR=build/bench_patch_released`` runs
reset_core and reset_both at +seed=1 to 16, which moves the hclk phase, at
+period_ns=0.8 and 0.888889, with the bench that the sign-off built for
capers_cdr. A second build of the same copy prints each predicted release,
to count those at E0 + 13. It has one added display line and no other
change, and its runs gave the same outcome as the plain build's.

=========  ==========  ======  ======  ==================  ===========  ===========
period     test        passed  failed  minimum resets      at E0 + 12   at E0 + 13
=========  ==========  ======  ======  ==================  ===========  ===========
800 ps     reset_core  16      0       192                 169          23
800 ps     reset_both  16      0       16                  13           3
888 ps     reset_core  16      0       192                 192          0
888 ps     reset_both  16      0       16                  16           0
=========  ==========  ======  ======  ==================  ===========  ===========

26 of the 208 minimum-length resets at 800 ps were released at E0 + 13 and
checked there. At 888 ps every release is at E0 + 12, as the locked bench
assumes. The counts at 800 ps equal those that the scratch copy of the
earlier record found at +period_ns=0.7996 (800 ps).

5 Not weaker
============

Each fault below was planted in a patched copy by ``make
bench_patch_faults BENCH_PATCH_DIR=build/bench_patch_faults
BENCH_PATCH_JOBS=4``, which runs the sign-off's ``--only design,bench`` on
capers_cdr (888 ps) and capers_cdr_fast (800 ps). Every fault failed the
bench at both periods. The table gives the first failing line of
reset_core, cut before its log path.

=================  ==========================================  ======  ======================================================
fault              change                                      period  failure line
=================  ==========================================  ======  ======================================================
core_reset_early   RTL: the core registers see the release     888 ps  reset_core: ERRORS reads 00000001 after the first
                   through the synchronizer's first stage, so          block taken at R0 + 2 (E0 at cycle 3877, no pair
                   they leave reset at R0 + 1 and the pair at          before E0) (core cycle 4059, hclk edge 1457, 3640663 ps)
                   R0 + 1 is taken                             800 ps  the same, E0 at cycle 4048 (core cycle 4231, hclk edge
                                                                       1369, 3420663 ps)
core_reset_late    RTL: a third register delays the release,   888 ps  reset_core: ERRORS reads 00000001 after the first
                   so the pair at R0 + 2 is dropped                    block taken at R0 + 2 (E0 at cycle 3877, no pair
                                                                       before E0) (core cycle 4059, hclk edge 1457, 3640663 ps)
                                                               800 ps  the same, E0 at cycle 4048 (core cycle 4231, hclk edge
                                                                       1369, 3420663 ps)
release_min_early  bench: core_reset_release_min counts one    888 ps  reset_core: core reset released at cycle 3888, not at
                   core cycle too many                                 3889, after 12 core and 4 hclk cycles
                                                               800 ps  reset_core: core reset released at cycle 4059, not at
                                                                       4060, after 12 core and 4 hclk cycles
release_min_late   bench: core_reset_release_min waits one     888 ps  reset_core: core reset released at cycle 3890, not at
                   more falling edge                                   3889, after 12 core and 4 hclk cycles
                                                               800 ps  reset_core: core reset released at cycle 4061, not at
                                                                       4060, after 12 core and 4 hclk cycles
=================  ==========================================  ======  ======================================================

Both RTL faults also failed reset_both and the resets case at both periods
("read of 0x040 after both resets in mid-traffic gave 00000008", and a
WINDOWS read of 0 against 3 at stim line 2494). Both bench faults also
failed reset_both with the same check.

All four are kept in the project's fault list as patches in tests/faults,
each headed 'deliberate test bug', and the sign-off's faults check plants
them. The RTL faults stand in every configuration. The bench faults stand
in the released grade only, because the locked bench's fixed E0 + 12 is
right at 888 ps and wrong at 800 ps, so at the fast grade reset_core fails
without them. On the unpatched tree the faults check passed 4 of 4 on
capers_cdr (339 s) and 2 of 2 on capers_cdr_fast (221 s), with ``signoff
run ... --only faults``. CI runs it on capers_cdr.

**The case reset check.** ``make bench_patch_resets_bad
BENCH_PATCH_DIR=build/bench_patch_released`` runs the patched bench on the
resets case as it stood before its resets moved to 13 cycles (commit
1b2833c), at seeds 1 to 16. At 800 ps it refused 1 of the 16 runs and
passed 15; at 888 ps it passed all 16:

.. code-block:: text

   BENCH FAIL: resets: stim line 2490: core reset of 12 core cycles took in 3 hclk cycles,
        under 12 core and 4 hclk cycles (core cycle 7019, hclk edge 2261, 5652000 ps)

6 Not run
=========

The coverage, mutant and later checks were not run on the patched copy.
The patched bench was not run through a whole sign-off or through
``--release``, since tb/ may not change here, and the fast grade stays
SIGNOFF OPEN until the locked testbench carries the patch. The
reading of section 2 measured margins at 16 seeds, so a phase between them
is covered by the arithmetic only. The netlists were run at their own
grade's period only, not at the other grade's.

7 Closing
=========

The patch was applied to the testbench in commit 09f3176, after which
tb/capers_cdr_tb.sv has the SHA-256 of section 1 and equals the locked
copy. The rows of tb/pending closed with it and the file was removed. The
commit after it removed the patch file, the patch check and its bad input,
CI's bench_patch step, the scratch-copy targets of section 3 and the seed
sweep's script, since nothing remained for them to check. They stand in
the history at 4097c4e, where the commands of this record still run. The
two bench faults of section 5 moved into the common fault list, so the
sign-off's faults check plants all four at both grades.
