.. ============================================================================
.. mutant_proofs.rst : equivalence proofs of the two surviving mutants
.. ============================================================================

===================================================
Run record: equivalence proofs of mutants 21 and 25
===================================================

The sign-off command's mutant check on the frozen RTL (de5ea5e, LANES = 5)
catches 28 of the 30 mutants drawn over all modules and all 20 drawn in
control logic. Mutants 21 and 25 survive every bench run, and the check's own
proof gives no answer on either. Both were analysed and then proved equal to
the unchanged RTL with the equivalence checker, so no test can catch them.
The RTL, the design and the sign-off configuration are unchanged.

The mutated RTL is written by tests/mutants/mutate.py, synthesized, and
compared with a reference of the unchanged RTL. The job files and the make
rules are in tools/ (mutant_proofs.mk and one job file a mutant), and the
test wrapper of mutant 25 is tests/mutants/pol_loop_context.sv. The proofs
and their controls were run with::

    make mutant_proofs
    make mutant_proofs_bad_input

1 Results
=========

The table gives each proof and its control. A control is a close relative
of the mutant that does change an output, so the same job must end in a
difference. Times are those of the proof alone, wall-clock on four cores,
from the last run of both commands above.

==========  =================================================  ============  =====  ======  ===============================
mutant      change                                             claim         exit   time    result
==========  =================================================  ============  =====  ======  ===============================
21          bit 4 of scaled (bit 13 of value + 256) at 0 in    whole block,  0      30 s    equivalent
            the compare ``scaled < -512`` of round_sat         any state
21 control  bit 9 of scaled at 0 in the same compare           as above      1      63 s    differs at a bank's write data,
                                                                                            frame 29
25          ``~rst_n`` inverted in the enable of               context,      0      78 s    equivalent
            u_gate_angle_coef                                  from reset
25 control  ``~rst_n`` dropped from the same enable            as above      1      51 s    differs at coef_c[0], frame 132
==========  =================================================  ============  =====  ======  ===============================

Both claims hold scan_en at 0, and the whole-block claim also test_mode,
because the interface description gives both as 0 in operation. With scan_en
free the checker finds a difference for mutant 25 (section 3). The second
command also checks that ``mutate.py`` refuses a copy of the RTL in which the
drawn line has moved.

2 Mutant 21
===========

round_sat computes scaled = (value + 256) >>> 9, which has 12 significant
bits, and compares it with -512 for the lower clamp. -512 is a multiple of
32, so the result of the compare depends only on floor(scaled / 32), that is
on bits 11 to 5. Forcing bit 4 to 0 changes no outcome for any value, and the
mutant is equivalent in every state, not only from reset.

The proof takes the whole block with the claim that CI makes of the placed
netlist: each power-up state of the netlist behaves as some state of the
reference. The netlist is the mutated RTL after the project's synthesis
script. The draw names one of the eight calls of round_sat in the logic of
u_rotator.data_s3 without saying which, so the change is written into all
eight. The eight calls feed separate fields of data_s3, so no change can
hide another, and the proof covers each call alone. The control forces bit 9
instead, which moves values from -512 to -1 into the clamp, and the checker
finds the difference at the write data of u_accum_x.u_bank0 in frame 29.

3 Mutant 25
===========

The register angle_coef_q holds the table values (Capers-CDR specification,
section 2.8) of the angle A. In the RTL its clock gate is enabled during a
reset and in the cycle after each write of A. In the mutant the gate is
closed during a reset (from its second edge) and open in every cycle after
it, so the register keeps its old value through the reset and loads the
table values of A at the first edge after the release. From then on both
hold the table values of A, since A is 0 after a reset and changes only at a
write.

The two differ only up to that first edge. The only reader of angle_coef_q
is the armed register, which loads it at a window completion (an angle load
gives it the pending set's values instead). A window completion needs a
valid pair from u_input, and u_input.valid_s1 is cleared by the same reset,
so no window completes at the first edge after the release. The armed
register never sees the old value, and no port changes.

A proof of the whole block from reset (the job of mutant 21 with
core_rst_n and hresetn low for the first 12 ticks) gave no answer within
600 s, with 34,968 compare points undecided. The proof therefore runs on
pol_loop_context, the bin input and the polarization loop wired as in
capers_cdr, with every other input of the loop left free. Free inputs cover
whatever the rest of the block can drive, so equal outputs of the context
give equal ports of capers_cdr. Both sides start from any state and take one
reset edge. The inputs are free after it, rst_n among them, so longer and
later resets are covered. The control drops the reset term from the enable.
The register then keeps its old value after the reset until A is written,
and the armed register takes that value at the first window completion. The
checker finds the difference at coef_c[0] in frame 132 of its trace, which
fits the completion of a window of one block.

With scan_en free (the same job without its constant) the checker finds a
difference for the mutant itself. scan_en high at the first edge after the
release opens the armed register's gate, which loads the old value. scan_en
is 0 in operation, and in shift the chains replace every register's input,
so this is not a functional case.

4 Sign-off
==========

The mutant check was run again on the same sources, with
``signoff run signoff/capers_cdr.toml --only bench,mutants,coverage --out build/mutants/so``.
The draw is unchanged, because no RTL changed.

==============================  ================  ================
figure                          before            after
==============================  ================  ================
mutants caught, all modules     28 of 30          28 of 30
mutants caught, control logic   20 of 20          20 of 20
survivors                       21, 25            21, 25 (proved
                                                  equivalent here)
bench runs                      12, all pass      12, all pass
lines and branches covered      100%, 100%        100%, 100%
==============================  ================  ================

The check still lists both as survivors, and its own proof gave no answer
on either. That proof starts from a state of zeros with no reset, where
mutant 25 can differ: the mutant loads the table values of angle 0 at the
first edge, and the RTL keeps zero until A is written.

Not covered: the proofs are for LANES = 5 only, the whole-block proof of
mutant 25 from reset did not finish, and the testbench, unchanged, was not
run again in the four-state simulator. The whole-block run from reset and
the run with scan_en free were made once by hand and have no make rule.
