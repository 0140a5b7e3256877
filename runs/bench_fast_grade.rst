.. ============================================================================
.. bench_fast_grade.rst : locked testbench at the fast grade's clock ratio
.. ============================================================================

==========================================================
Run record: the locked testbench at the 800 ps clock ratio
==========================================================

The fast grade (capers_cdr_fast) runs every bench run with +period_ns=0.8,
so the hclk to core_clk ratio moves from 2.8125 to 3.125. The RTL and the
locked testbench are those of the release (24e75b9), and the fast grade's
design description and sign-off configurations those of 60b2cd7. The
sign-off's bench check was run with::

    signoff run signoff/capers_cdr_fast.toml --only lock,design,bench -j 4 \
        --out build/benchfast/so

The commands of this record are run from the checkout. Their output
folders, and the copies of tb/ and of the model below, were kept in a
scratch folder beside the checkout, which this record names build/benchfast.

Lock and design pass. The bench check passes 14 of its 16 items and fails
two runs, on the same check of the bench.

.. code-block:: text

    FAIL  bench        14 of 16 items passed, 52 s
      fail run/test=reset_core,verilator+rand+reset+2: BENCH FAIL: reset_core: core reset
           took longer than 12 core cycles for 4 hclk cycles (core cycle 4358, hclk edge 1417, 3540012 ps)
      fail run/test=reset_both,verilator+rand+reset+2: BENCH FAIL: reset_both: core reset
           took longer than 12 core cycles for 4 hclk cycles (core cycle 2543, hclk edge 826, 2063163 ps)

The check is at lines 1596 (reset_core) and 1990 (reset_both) of
tb/capers_cdr_tb.sv. The bench clock at +period_ns=0.8 is 804 ps, because the
bench rounds a quarter period to whole picoseconds (the sign-off reports
"the runs applied 0.804 ns"). The same runs at +period_ns=0.888889 (892 ps)
all pass.

1 Diagnosis
===========

The bench is wrong, and the RTL and the specification are not. The
specification (section 7.2) gives core_rst_n a minimum length of 12 core_clk
cycles and 4 hclk cycles, both counted. The bench's own release task,
core_reset_release_min (line 248), waits for both counts and then releases
the port. The two directed tests, however, fix the expected release cycle in
advance as R0 = E0 + 12 (lines 1590 and 1971), schedule the ignored and the
first taken bin pairs from it, and fail when the release comes later. The
check compares two figures of the bench, so no behaviour of the RTL enters
it.

R0 = E0 + 12 assumes that 12 core cycles always take in 4 hclk edges. An
interval takes in 4 edges of a 2.5 ns clock at every phase only if it lasts
10 ns, so the assumption holds while the core period is at least 833.3 ps.
At 804 ps, 12 core cycles last 9.648 ns, and 4 hclk edges fall inside only
when the first of them comes within 2.148 ns of the assertion. For 352 ps of
every 2.5 ns of hclk phase (14%) the release that meets both counts therefore
comes at E0 + 13. The reset_core test places E0 in each sixth of the hclk
period in turn, and its E0 at cycle 4345 lies 147 ps after an hclk edge, so
the release came at 4358. The one minimum-length reset of reset_both had its
E0 at cycle 2523, 71 ps after an hclk edge, and was released at 2536.

2 Scratch patch
===============

A copy of tb/ under build/benchfast got one new function, used
at both places where R0 was fixed. From E0 it starts at E0 + 12 and adds
core cycles until the hclk edges between the assertion and the release (both
at falling edges of core_clk, as the bench drives them) number four. These
are the two counts of core_reset_release_min, so the function gives the
specification's minimum-length release at any ratio. Nothing else changed,
and the failure text stayed as it was. The patch is not committed, and tb/
in the repository is unchanged.

The copy was built with the sign-off's own command line
(bench/build.log.cmd of the run above, with the copy's tb/ and object folder
put in) and run with the sign-off's plusargs, +verilator+seed+1 first and
+period_ns last. A copy with the locked bench was built the same way as the
control. Besides the two sign-off periods, +period_ns=0.7996 gives a bench
clock of exactly 800 ps and so the ratio of 3.125.

3 Results
=========

The table below gives the runs of both copies on the RTL. The seed rows run
reset_core and reset_both with +seed=1 to 16, which moves the hclk phase,
and count the minimum-length resets that the patched copy released at
E0 + 13.

=========================================  ============  ================  ==================================
runs                                       period        locked bench      patched copy
=========================================  ============  ================  ==================================
the 12 sign-off runs                       0.8 (804 ps)  10 pass, 2 fail   12 pass
the 12 sign-off runs                       0.888889      12 pass           12 pass
                                           (892 ps)
the 12 sign-off runs                       0.7996        11 pass, 1 fail   12 pass
                                           (800 ps)      (reset_core)
reset_core, seeds 1 to 16                  0.8           4 pass, 12 fail   16 pass, 27 of 192 resets at 13
reset_both, seeds 1 to 16                  0.8           8 pass, 8 fail    16 pass, 8 of 16 resets at 13
reset_core, seeds 1 to 16                  0.7996        not run           16 pass, 23 of 192 resets at 13
reset_both, seeds 1 to 16                  0.7996        not run           16 pass, 3 of 16 resets at 13
reset_core and reset_both, seeds 1 to 16   0.888889      32 pass           32 pass, none at 13
=========================================  ============  ================  ==================================

The gate-level check runs the same bench on the netlists. It was run on
the fast grade's build as it stood during this work (1_synth.v with SHA-256
388c4f84, final.def with 9b542c9f) with::

    signoff run signoff/capers_cdr_fast.toml --only lock,design,bench,gatesim \
        -j 4 --out build/benchfast/so_final

It passes 20 of its 24 items. The four failures are reset_core and
reset_both on the synthesized and on the final netlist, from all four starts
and with the same lines as above. The patched copy, built on each netlist
with the gatesim command line, passed both runs from all four starts (seeds
1 to 3 and all ones) at 0.8 and at 0.888889.

With the release counted as the specification gives it, the RTL meets every
expectation of the bench at 800 ps and at 804 ps, including the ignored
pairs from E0 to R0 + 1 and the first pair taken at R0 + 2 of every
minimum-length core reset.

The failures are recorded as open items in tb/pending, keyed to
capers_cdr_fast and capers_cdr_fast_leak only, in the bench and gatesim
checks. The sign-off takes one list of open items, so the empty
signoff/pending was removed. With the list in place, the bench check of
capers_cdr_fast and capers_cdr_fast_leak reads OPEN with the two runs above,
the gatesim check of capers_cdr_fast reads OPEN with its four, and the bench
checks of capers_cdr and capers_cdr_leak pass all 16 items (runs with --only
lock,design,bench, and gatesim where named, out folders
build/benchfast/so_final and so_repo_NAME).

4 Cross-domain figures at both ratios
=====================================

Every figure of the specification that involves both clocks, or a lag
between them, was read against both ratios. The table gives the result.

===================================  ==================  ==================  ======================================
figure (specification section)       2.8125 (888.9 ps)   3.125 (800 ps)      note
===================================  ==================  ==================  ======================================
core_rst_n minimum, 12 core_clk and  holds               holds               the core count sets the length at
4 hclk cycles (7.2)                                                          888.9 ps, and either count at 800 ps
                                                                             (12 or 13 core cycles)
hresetn minimum, 3 hclk cycles       holds               holds               one clock
(7.2)
reset lags, E0 + 2, R0 + 1, R0 + 2,  holds               holds               each lag is counted on one clock,
R0 + 3 (7.2)                                                                 and the 4 hclk cycles clear the
                                                                             hclk side before the core leaves
                                                                             reset at either ratio
APPLY and commit ERROR span, and     holds               holds               hclk edges only
STATUS.CORE_RESET (7.2)
set held two core cycles before a    holds               holds               core cycles only
window start (3.2)
loop latency, commit wait and angle  holds               holds               core cycles only
update bounds (3.4, 4, 5.3)
snapshot in flight at E0 + 2 (7.2)   holds               holds               no cycle figure
===================================  ==================  ==================  ======================================

No figure fails at either ratio. The reset row is easy to misread as 12
core cycles alone, which is what the bench did, so section 7.2 now says that
its figures hold at both grades, that both counts must be met, and that the
shortest core_rst_n pulse at 800 ps is 12 or 13 core cycles. No figure was
changed.

5 Generated cases at the fast ratio
===================================

The reference model counts hclk as 45/16 core cycles, and a case is written
only when nine timing corners give the same responses, reads, phase words
and margins (test plan, section 2). To see whether a case depends on the
ratio, each case was built as committed (the generator reproduces
tests/cases byte for byte) and its fixed stimulus checked again at each
corner with hclk at 25/8 and at 2500/804 core cycles, in a scratch copy of
the model (corner_check.py beside it in build/benchfast/model).

All eight cases keep their outcome and margins at both ratios in the five
corners with one or two hclk cycles per transfer (nominal, fast, fast_bench,
mixed_b, mixed_d). All eight change their outcome in the four corners with
three (slow, slow_bench, mixed_a, mixed_c). The first read that differs is a
snapshot register after the first searched windows (commands 521 to 573, and
1040 in phasors). Each case places its first bin pair after the latest end
of the set-up stream over the corners at 45/16. In the workload case that
pair is at cycle 4560, and the slow corner's set reaches the core at 4475.
At 25/8 the 527 transfers before the APPLY take 9.375 core cycles each
instead of 8.44, the set arrives at 4969, after the first window start, and
the first window runs with the reset set.

The bench's master is not pipelined and takes two hclk cycles per transfer,
6.25 core cycles at 800 ps, so the 800 ps runs lie within the corners that
still hold (the nominal corner's set arrives at 3323, 1237 cycles before the
first window start). The committed cases are therefore sound for the bench
at both grades. What the fast ratio loses is the margin for a master of
three hclk cycles per transfer. The test plan's range of 1 to 3 hclk cycles
per transfer holds at 45/16 only, and its hclk phases of 0 to 2.75 core
cycles span 88% of an hclk period at 25/8 against 98% at 45/16. This stays
open. Making the model's ratio a parameter and verifying the cases at both
ratios would move the first pairs later, which changes tests/cases.

6 Not run
=========

The coverage, mutant and all later checks were not run on the fast grade.
The gate-level check was run on the base configuration only, not on the
leakage ECO's netlist. The patched copy was not run through the sign-off
command itself, since tb/ may not change in the repository.

7 Closing
=========

The correction that section 2 tried, predicting R0 from both counts,
was made as the run record "The testbench's clock-ratio patch" describes,
and applied to the testbench in commit 09f3176. The bench then rounds the
core_clk quarter period once, so the fast grade's runs use 800 ps, not 804.
The tb/pending rows of this record were removed in the same commit. The
fast grade's sign-off on the corrected bench is in the run record "Release
1.2.1".
