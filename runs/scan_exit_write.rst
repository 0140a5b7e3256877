.. ============================================================================
.. scan_exit_write.rst : phasor memory write at the end of a scan shift
.. ============================================================================

====================================================
Run record: Phasor memory write at the end of a scan
====================================================

The first release 1.3 build (commit d671afd, the first with spare cells)
failed the sign-off's gate-level check on both grades' final netlists, in
one run of the locked testbench, reset_both, from every start (three random
and all ones). The synthesized netlists passed every run, and so had the
final netlists of release 1.2.1.

.. code-block:: text

   capers_cdr       final/test=reset_both: BENCH FAIL: reset_both: TONE reads 00000000,
                    allowed hypotheses 00001000 (core cycle 15799, hclk edge 5620, 14048163 ps)
   capers_cdr_fast  final/test=reset_both: BENCH FAIL: reset_both: read of 0x054 gave 00d4a2e2,
                    expected 3b5840f4 under mask ffffffff (core cycle 16497, hclk edge 5287)

1 Cause
-------

The run was repeated from the sign-off's own build of the released grade,
with the phasor memory's model changed only to print each write. The last
part of reset_both shifts random data through the scan chains for 40 core
cycles with both resets held, as a tester does, then lowers scan_en and
test_mode and releases the resets. The trace showed one write at 13,130 ns,
at address 0, at the first core_clk edge after test_mode fell, while no
commit was posted. The core was still in reset there, but commit_write
(rtl/cdr_search.sv) had no term of the reset. Its inputs commit_ack_q,
commit_taken and the synchronized commit request held the values that the
shift left in them, and they made commit_write rise. The word written was
random, and the next window's search chose the wrong hypothesis.

test_mode holds every macro enable low during the shift, but not on the
edge after it. Which values the shift leaves in the three registers depends
on the order of the chains, which the spare cells changed with the
placement, so the final netlists of release 1.2.1 passed by chance. The RTL
and the synthesized netlist have no chains and cannot show it.

2 Fix
-----

commit_write is gated by the core reset (commit 708e30d), and the
specification states the rule in section 4. A commit that is in flight at
a core reset was already allowed to be lost, since the reset clears the
commit register (section 6.3), so no test of the RTL changes its outcome.
The register files are not gated, because the first block of each window
writes their words without reading them (rtl/cdr_accum.sv).

3 Result
--------

The figures of the rebuilt layouts are in the run record "Release 1.3". The
gate-level check there ran all 24 runs on the synthesized and final netlists
of both grades. Only the reset_both run exercises the shift, and only on
the final netlists.
