.. ============================================================================
.. cases_clock_ratios.rst : model cases checked at both grades' clocks
.. ============================================================================

=================================================
Run record: generated cases at both clock ratios
=================================================

The reference model counted hclk as 45/16 core cycles, the released grade's
ratio, and the generator wrote a case when its nine timing corners agreed at
that ratio alone. At the fast grade's clocks (2500/800) all eight cases
changed their outcome in the four corners with three hclk cycles per transfer
(run record "The locked testbench at the 800 ps clock ratio", section 5). In
the workload case the slow corner's set reached the core at cycle 4969, after
the first window start at 4560, so the first window ran with the reset set.

The hclk period is now a parameter of the model, and a case is written only
when all nine corners give the nominal outcome and keep every margin at
three ratios: 45/16, 2500/888 and 2500/800. The first bin pair of every case
moved later by 488 to 541 cycles. The changes are in commits 3369780 (model,
generator and cases), b3c574a (CI step) and 390cedc (test plan). A reading
of the testbench then found that the resets case's core resets of 12 core
cycles take in only 3 hclk cycles at some phases at 800 ps, under the
minimum of specification 7.2. Commit e65c5f1 made them 13 cycles long and
made the generator refuse a shorter one (section 4).

1 Model and generator
=====================

The simulator takes the hclk period in core cycles as an argument, 45/16 by
default, and uses it wherever it counted hclk. Nothing else in the model
changed. With its ratio list cut to 45/16 alone, the new generator writes the
previous tests/cases byte for byte, and ``python3 model/cdr_model.py
--self-test`` passes, with new checks of the corners' hclk phases.

The generator simulates every case at each ratio and corner, 27 runs, and
compares each with the nominal corner at 45/16. The margins of the test plan
(section 2) are checked in all 27, and the checks that a command starts
within 150 cycles of its request and that END follows the last phase words
are checked in the nominal corner of each ratio. Where a case places its
traffic after its set-up stream, it takes the latest end of that stream over
all 27 runs. A new option, ``--workload-first-pair CYCLE``, places the
workload case's first bin pair at a given cycle, for the bad-input check of
section 4.

2 Corner phases
===============

The hclk_phase of a corner is where the first hclk edge falls against core
cycle 0. The two clocks are asynchronous, so what the corners must span is
the position within the hclk period. The phase is therefore scaled with the
period (multiplied by the ratio over 45/16), and the committed values (0 to
2.75 core cycles at 45/16) stay as they were. The corners then lie at 0 to 44/45
of the period at every ratio, which is 0 to 2.753 core cycles at 2500/888 and
0 to 3.056 at 2500/800. Kept at 0 to 2.75 core cycles, they would cover only
88% of the period at 2500/800.

No other corner parameter changed. Transfer length and the acknowledge and
snapshot synchronizers are counted in hclk cycles and follow the period by
themselves. The request synchronizer, the port offset and the loop latencies
are core cycles of the design and do not depend on hclk.

3 Placement of the cases
========================

The table gives each case's first bin pair before and after the change, and
the latest arrival of its first set at the core over the nine corners at
each ratio. The slow corner is the latest in every case and at every ratio.

=============  ============  ===========  ==========  ==========  ==========
case           first pair    first pair   set, 45/16  set,        set,
               before        now                      2500/888    2500/800
=============  ============  ===========  ==========  ==========  ==========
workload       4560          5057         4475        4480        4969
gaps_pol       4493          4982         4408        4412        4894
phasors        4552          5048         4467        4472        4960
apply          4560          5057         4475        4480        4969
framing        4485          4973         4400        4404        4885
wrap_sat       4552          5048         4467        4472        4960
window_limits  4957          5498         4872        4877        5410
resets         4560          5057         4475        4480        4969
=============  ============  ===========  ==========  ==========  ==========

Every first pair now comes 88 cycles after the latest set at 2500/800. Each
.stim file changed because its traffic moved. The phasors case cuts its
stream at the first window end after the reload has finished in every run,
which is now one window later, so it has 8192 pairs instead of 7680 and 16
phase words instead of 15. The other .exp files are unchanged. In the
resets case the pairs after the first core reset moved one cycle later
when that reset grew to 13 cycles, with one more ignored pair, so the
first pair taken is still the one at R0 + 2. Its .exp file is unchanged.

The generator wrote tests/cases with
``python3 model/gen_cases.py --lanes 5 --out tests/cases`` and, run twice
more into build/cases_ratio/run1 and run2, reproduced it with no difference
(``diff -r``). A run takes 24 s, against 9 s at one ratio.

4 CI check and its refusals
===========================

``make cases_check`` regenerates the cases into build/cases and compares
them with tests/cases. ``make cases_check_bad`` shows it refusing a copy of
tests/cases with the LAT line of workload.exp changed, and shows the
generator refusing the workload case with its first pair at the old cycle
4560. Both run as the CI step cases, ahead of the function step. ``make
ci_cases`` passed in 47 s and printed, after the generator's summary:

.. code-block:: text

   cases_check: tests/cases is the generator's output
   Files build/cases/workload.exp and build/cases_bad/copy/workload.exp differ
   cases_check_bad: the check refused the bad input, as it must
   FAIL workload (slow, hclk 2500/800): command 529 Command(kind='R', time=7355, addr=72,
        data=0, size=2, mask=4294967295, count=0) gives ('O', 0), nominal ('O', 75497572)
   cases_ratio_bad: the check refused the bad input, as it must
   FAIL resets (hclk 2500/800): core reset at 7007 lasts 12 core cycles, under 12 core and 4 hclk cycles
   cases_reset_bad: the check refused the bad input, as it must

The last two lines come from the generator's check of core reset lengths
(``--core-reset-cycles 12`` on the resets case), added with commit e65c5f1.
A case's core reset must last at least 12 core cycles and 4 hclk periods at
each ratio, 13 cycles at 2500/800.

The refused placement passes at 45/16 and 2500/888. At 2500/800 the slow
corner's set arrives after the first window start, that window takes the
reset set with its WINDOW of 64 blocks, and the PHASE read at 7355 finds no
completed window (0 against 0x04800064).

5 Sign-off with the new cases
=============================

The testbench, RTL and sign-off configurations are unchanged. With the
final cases of commit 9123a1e, the released grade was run with::

    signoff run signoff/capers_cdr.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out build/cases_final/capers_cdr

and the fast grade with::

    signoff run signoff/capers_cdr_fast.toml --only lock,design,bench -j 4 \
        --out build/cases_final/capers_cdr_fast

The same runs on the cases of commit 3369780, before the resets case moved
to 13 cycles, gave the same results. The results are in the table below.

=========================  ========================  =====================================
check                      capers_cdr                capers_cdr_fast
=========================  ========================  =====================================
lock                       PASS, 3 of 3              PASS, 3 of 3
design                     PASS, 14 of 14            PASS, 14 of 14
bench                      PASS, 16 of 16            OPEN, 14 of 16 (reset_core and
                                                     reset_both, on tb/pending)
coverage                   PASS, lines 100%          not run
                           (1018 of 1018), branches
                           100% (371 of 371)
mutants                    PASS, 28 of 30 (93.3%,    not run
                           bar 85), control 20 of
                           20 (bar 70)
verdict                    SIGNOFF PARTIAL,          SIGNOFF PARTIAL, open: bench
                           5 passed
=========================  ========================  =====================================

All eight case runs pass at both grades. The fast grade's two failures are
the locked testbench's fixed release of a minimum core reset, with the same
lines as before:

.. code-block:: text

   fail run/test=reset_core,verilator+rand+reset+2: BENCH FAIL: reset_core: core reset
        took longer than 12 core cycles for 4 hclk cycles (core cycle 4358, hclk edge 1417, 3540012 ps)
   fail run/test=reset_both,verilator+rand+reset+2: BENCH FAIL: reset_both: core reset
        took longer than 12 core cycles for 4 hclk cycles (core cycle 2543, hclk edge 826, 2063163 ps)

The mutant survivors are 21 and 25, as on the frozen RTL, and the check
again proved one control-logic mutant equivalent. Coverage and mutant counts
equal those of the test plan (sections 4 and 5).

The cases move the bench's stream, so its recorded figures move too. The
table compares them with runs/signoff.csv.

=====================  ===============  ===============  ===============  ===============
figure, ns             capers_cdr       capers_cdr       capers_cdr_fast  capers_cdr_fast
                       recorded         now              recorded         now
=====================  ===============  ===============  ===============  ===============
bench_stream_start_ns  4103             4546             3702             4102
bench_stream_end_ns    8809             9252             7944             8343
=====================  ===============  ===============  ===============  ===============

A run of the released grade with ``--only lock,design,bench,record`` (out
folder build/cases_ratio/so_capers_cdr_record) fails the record check on
both figures:

.. code-block:: text

   FAIL  record       4 of 6 items passed, 0 s
           fail bench_stream_end_ns: 9252, recorded as 8809 (within 176)
           fail bench_stream_start_ns: 4546, recorded as 4103 (within 82.1)

runs/signoff.csv was then renewed with ``signoff run signoff/NAME.toml
--only lock,design,bench --record`` on each of the four configurations
(out folders build/record/NAME), which changed only these two figures.

6 Not run
=========

The fast grade's bench ran with +period_ns=0.8, which the committed
testbench turns into a core period of 804 ps, so the 800 ps clock of the
generator's third ratio was not simulated here. It was simulated on the
patched testbench, which runs at 800 ps (run record "The testbench's
clock-ratio patch"). A scratch check, outside the generator, found the
cases of commit 3369780 holding in every corner at 2500/804 and 2500/892
as well. The gate-level bench, the leakage ECO configurations and
the fast grade's coverage and mutants were not run, nor was a whole ``make
ci`` or ``make signoff``. The power check, whose window follows the moved
stream, was not run again; the stream holds the same windows, so its
figure is not expected to move.
