.. ============================================================================
.. release_1_7.rst : release 1.7, all ten configurations signed off again
.. ============================================================================

=======================
Run record: Release 1.7
=======================

Release 1.7 carries the snapshot, post and scan_en mends (run record
"Snapshot hold, posts in a core reset and scan_en timing"), which change
every layout, so all ten configurations were signed off again. ``make
signoff SIGNOFF_FLAGS=--record THREADS=4`` ran on a fresh clone of commit
239df76, with an empty build folder, an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT, PDK and PYTHON_EXE set. It wrote revision B's copy and
the low-power copy, rebuilt both grades and both derivatives from the RTL,
three at a time, made revision B's metal-only ECO on each grade, held the
ten layouts to the release 1.7 digests, signed off the ten configurations
two at a time (``SIGNOFF_JOBS`` 6), each followed by the own checks and
their bad inputs on its layout, and ran each grade's hand-off and ECO
checks. It started at 15:37 and ended at 18:32 with exit 0 (10,509 s).

1 Runs before the recorded one
------------------------------

Two earlier runs of the same command on clean clones were stopped.

* The first, on commit 8b9bade, failed every check that reads the final
  netlist on capers_cdr and capers_cdr_leak (gatesim, equiv, rtl,
  structure, crossings, frozen, power and ir), and their parasitics check:
  the scan stage had given the port buffer of scan_en and its net one name,
  which a Verilog netlist cannot hold. The nets were renamed (commit
  a4eec68), which changed no shape of any layout.
* The second, on commit 54ceded, gave SIGNOFF PASS on seven configurations
  (capers_cdr 30, capers_cdr_leak 31, capers_cdr_revb 31, capers_cdr_fast
  30, capers_cdr_fast_leak 31, capers_cdr_fast_revb 31, capers_cdr_compact
  30 checks), but the own layout check failed the fast grade: its lanes
  region held 65.0% of its area with spares, against the limit of under
  65%. The shift-mode hold repair was narrowed to the ends that miss
  (commit 3fc2f7a), which brought the region to 64.7%, and the run was
  stopped.

The layouts, hand-off views and digests of the recorded run are those of
the development build of commit 3fc2f7a. The commits after it change only
generated views, digests, documents and run records.

2 Sign-off command
------------------

All ten configurations gave SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS capers_cdr: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS capers_cdr_leak: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS capers_cdr_revb: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS capers_cdr_fast: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS capers_cdr_fast_leak: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS capers_cdr_fast_revb: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS capers_cdr_compact: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS capers_cdr_compact_leak: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS capers_cdr_lp: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS capers_cdr_lp_leak: 31 passed; not applicable: antenna, levels, record

Each run took 1,060 to 1,317 s, two at a time, and peaked at 13.5 to
19.7 GB of summed memory, about 2.5 minutes in
(scripts/peak_memory.py). The runs wrote every configuration's rows of
runs/signoff.csv.

3 Layouts against the digests
-----------------------------

``make layout_digest_check`` found each of the ten rebuilt layouts equal to
its digest in digest/release_1_7, written from the development build of
commit 3fc2f7a, in every GDS layer, every net's wiring and pins, every
placement and the rest of the DEF (about 40 s a layout).

.. code-block:: text

   layout_digest_check: the 10 layouts of build are equal to their digests in digest/release_1_7

4 Figures
---------

The README's targets tables give every configuration's figures from this
run. The table below gives the main ones, setup and hold in ps and power in
mW at TT on the bench's workload.

========================  =========  =======  ===========  ============  =======
configuration             setup SS   hold     shift (ns)   IR VDD / VSS  power
========================  =========  =======  ===========  ============  =======
capers_cdr                +47.5      +9.9     +6.86        0.85 / 0.88   77.56
capers_cdr_leak           +9.5       +9.5     +6.86        0.85 / 0.88   77.43
capers_cdr_revb           +9.5       +9.5     +6.86        0.85 / 0.88   77.43
capers_cdr_fast           +52.4      +9.8     +6.80        0.99 / 1.09   86.68
capers_cdr_fast_leak      +9.8       +9.7     +6.80        0.99 / 1.09   86.50
capers_cdr_fast_revb      +9.8       +9.7     +6.80        0.99 / 1.09   86.50
capers_cdr_compact        +48.8      +9.8     +6.66        0.99 / 0.90   77.93
capers_cdr_compact_leak   +9.6       +9.8     +6.66        0.99 / 0.90   77.78
capers_cdr_lp             +38.9      +8.9     +6.67        0.63 / 0.91   56.92
capers_cdr_lp_leak        +9.9       +8.9     +6.62        0.63 / 0.91   56.80
========================  =========  =======  ===========  ============  =======

5 Own checks and CI
-------------------

Every own check passed on all ten layouts and refused each of its bad
inputs (check layout, Vt mix, scan shift, reset X, parasitics and clock
slew on every layout, the footprint and buffer-drop checks on the
derivatives, the spare and scan-order checks on revision B). Each grade's checks (hand-off bad copies, revision B's LEF, start
digest, equivalence and ECO DRC, and the derivative's LEF comparison and
access check) ran after the sign-off runs; section 6 gives them.
``make power_split`` on the two leakage ECO runs of the derivatives gave
18.75 against 39.38 mW at the macro clock pins and 56.80 against 77.78 mW
in total, 20.99 mW saved, and ``make power_split_bad`` refused an instance
report without a macro.

CI (``make ci``) passed on clean clones with an empty HOME beside the
release runs: 1,133 s on commit 9cf024c, 1,078 s on 54ceded and 1,144 s on
239df76, each with 22 steps.

6 Grade checks
--------------

Every grade check passed and refused its bad input.

* ``make handoff-bad`` refused every damaged copy of the views of all six
  hand-offs, the new one included: a shift model whose scan_en has no setup
  arc ("Liberty scan_en arcs").
* Revision B's LEFs equal revision A's byte for byte on both grades, and
  each metal-only ECO netlist was proved equal to revision B's RTL in 15 s,
  while the start's netlist was refused. The start digests and the layer
  digests refused their damaged copies.
* The ECO DRC found no new marker of a judged rule on either grade: 4 new
  markers of stock rules at 1.125 GHz and 13 at 1.25 GHz (M4.S.5 and
  V5.M6.AUX.2, which stock blocks also break), against 0 and 11 in release
  1.4. It refused a planted M3 spacing fault on both.
* The low-power derivative's LEF equals the compact's below its header
  (2,171 lines), and the access check found 1,189,448 accesses equal to
  revision B's over 12 runs, with every macro clock edge in a cycle of its
  own port's access or of shift, and refused its four bad inputs.

The run log counts 209 bad inputs refused in all.

7 Not run
---------

``signoff run --release`` was not run on the release 1.7 layouts. The arc
comparison, which is not part of ``make signoff``, ran on the development
build of commit 3fc2f7a and failed on the compact and low-power models
(hand-off datasheet, section 2.5).
