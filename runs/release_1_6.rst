.. ============================================================================
.. release_1_6.rst : release 1.6, the low-power derivative signed off
.. ============================================================================

=======================
Run record: Release 1.6
=======================

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_LIST="capers_cdr_lp
capers_cdr_lp_leak"`` ran on a fresh clone of commit f7e902b, with an empty
build folder, an empty HOME and only PATH, FLOW_HOME, PDK_ROOT, PDK and
PYTHON_EXE set. It started at 01:45 and ended at 03:17 with exit 0
(5,573 s). It wrote revision B's copy and the low-power copy, rebuilt both
released grades and both derivatives from the RTL, three at a time, made
revision B's metal-only ECO on each grade, held the eight released layouts
to their release digests, signed off the two low-power configurations side
by side (``SIGNOFF_JOBS`` 6), each followed by the own checks and their bad
inputs on its layout, and ran the derivative's hand-off bad copies, LEF
comparison and access check. ``signoff run --release -j 3`` then ran on
both low-power configurations on the same build.

The run deviated from one clean pass in these ways, none of which changed a
layout or an input of it:

* CI ran on another clean clone of the same commit beside the build's
  first 28 minutes (section 5).
* The derivative's committed LEF and timing models (commit 39effe3) were
  made by ``make GRADE=capers_cdr_lp handoff-commit`` on the development
  build. The release run's final DEFs of both derivative layouts equal that
  build's byte for byte, and the sign-off's rebuilt check passed.
* The figures of the release commit's documents (hand-off datasheet,
  section 13, and the run record "Low-power derivative") and the pictures
  come from the development runs of the same layouts.
* The worst-path tables of capers_cdr_lp_leak were made from the release
  build while the ``--release`` runs went on.

1 Sign-off command
------------------

Both configurations gave SIGNOFF PASS in their recorded runs and in the
release runs.

.. code-block:: text

   SIGNOFF PASS capers_cdr_lp: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS capers_cdr_lp_leak: 31 passed; not applicable: antenna, levels, record
   release: SIGNOFF PASS capers_cdr_lp: 31 passed; not applicable: frozen, antenna, levels
   release: SIGNOFF PASS capers_cdr_lp_leak: 32 passed; not applicable: antenna, levels

The recorded runs took 2,205 and 2,156 s and peaked at 14.23 and 14.43 GB
of summed memory, about 4 minutes in (scripts/peak_memory.py). They wrote
the derivative's rows of runs/signoff.csv, which the release runs' record
check compared with. The release runs took 4,111 and 4,116 s side by side
and exited 0 at 04:26.

2 The eight released layouts
----------------------------

``make layout_digest_check`` compared each rebuilt layout with the digest of
its own release: the six of release 1.4 with digest/release_1_4 and the
compact's two with digest/release_1_5, written from the release 1.5 build
of commit eb46c16. All eight were equal in every GDS layer, every net's
wiring and pins, every placement and the rest of the DEF.

.. code-block:: text

   layout_digest: 250195 instances, 49 layers, 60616 nets (60465 routed) equal to digest/release_1_4/capers_cdr.json
   layout_digest: 245406 instances, 49 layers, 62554 nets (62412 routed) equal to digest/release_1_4/capers_cdr_fast_revb.json
   layout_digest: 189308 instances, 49 layers, 60311 nets (60173 routed) equal to digest/release_1_5/capers_cdr_compact.json
   layout_digest: 189308 instances, 49 layers, 60311 nets (60173 routed) equal to digest/release_1_5/capers_cdr_compact_leak.json

The eight configurations were therefore not signed off again, and their
verdicts of releases 1.4 and 1.5 stand on identical layouts. The check of
the eight took 639 s. ``make layout_digest_check_bad`` was run on
the release 1.5 build, not in this run, and refused a capers_cdr layout and
a capers_cdr_compact layout each with one M4 segment of net _000001_ moved
by one track, naming the layer, its tile, the net's bucket and the net.

3 Low-power figures
-------------------

The table gives the derivative's figures from the release run's sign-off
reports and own checks, against the compact's leakage ECO in release 1.5.

===============================  ===============  ===============  ===============
figure                           compact ECO      capers_cdr_lp    capers_cdr_lp
                                 (release 1.5)                     _leak
===============================  ===============  ===============  ===============
die                              160.704 x        the same         the same
                                 100.440 um
setup, func, SS                  +9.6 ps          +71.2 ps         +9.9 ps
setup, func, FF                  +280.6 ps        +293.4 ps        +261.4 ps
hold, func, SS                   +22.8 ps         +20.7 ps         +26.3 ps
hold, func, FF                   +7.4 ps          +9.4 ps          +9.4 ps
port registers, core_clk         4.1 ps           10.3 ps          10.3 ps
own clock slew, SS               65.0 ps          59.3 ps          59.3 ps
macro clock pins, slew at SS     not listed       38.6 ps          38.6 ps
IR drop VDD / VSS                0.83 / 0.90%     0.73 / 0.88%     0.73 / 0.88%
worst drop at a macro clock      0.52 / 0.64%     0.28 / 0.50%     0.28 / 0.50%
buffer, VDD / VSS
workload power, TT               77.61 mW         57.47 mW         57.10 mW
leakage, TT                      0.955 mW         1.021 mW         0.950 mW
SLVT / RVT                       4.9 / 76.8%      14.3 / 57.8%     3.5 / 82.4%
function cells and spares        54,358 + 736     54,572 + 736     the same
===============================  ===============  ===============  ===============

The leakage ECO saves 20.51 mW against the compact's, 26.4%, and both
layouts are under the 64 mW goal. The split by component is in the hand-off
datasheet, section 13.3. Region densities of the own layout check, with
spares: front end 70.5%, lanes 68.5%, tone and loops 66.8%, control 64.3%,
macro band 68.3%, under 73%, with the 46 spare groups by region as
released. The port-register figure is item port_skew/func/SS/core_clk of
the sign-off's clocks check (u_timing_loop.phase_valid at 246.1 ps against
a mean of 235.9 ps, 0 of 143 port registers over). The 13 gates' enables
meet the clock-gating checks at every gate. The least setup at SS is
+19.3 ps, at the phasor memory's gate on the ECO layout, and the least hold
at FF is +103.7 ps (run record "Worst timing paths of the sign-off run of
capers_cdr_lp_leak", section 5, made from this run). The phasor memory's
buffer stands 5.3 um from its pin (report 7_cts_macro_buffers.rpt of the
tree stage).

4 Own checks and hand-off
-------------------------

Every own check passed on both derivative layouts and refused its bad
input, 15 refusals on each: the five layout-check cases (a macro clock pin
hung on its gate's clock net among them), the buffer-drop list on voltage
files without the buffers, the three footprint cases, the scan shift, the
four-state run, the clock slew, the parasitics, the Vt mix and the LEF
footprint comparison. ``make GRADE=capers_cdr_lp handoff-bad`` refused all
10 damaged copies, and ``make lp_lef_equal`` found the hand-off LEF equal
to the compact's committed LEF and refused a copy with one pin moved by
1 nm. ``make access_check`` passed (1,179,656 accesses equal over 12 runs)
and refused its four bad inputs. That gives 45 refusals in the run. The arc
comparison of the derivative's models (``make ARC_CONFIG=capers_cdr_lp
arc_compare``) ran on the development build of the same layout (hand-off
datasheet, section 2.5).

5 CI
----

``.ci/run`` passed on a clean clone of f7e902b with an empty HOME: 21
steps, 1,708 s, beside the release build's grade builds. The derivative's
steps took 85 s (bench, copy refusal and access check), 87 s (placement),
47 s (equivalence), 253 s (early sign-off) and 46 s (layout and footprint
checks). The compact's early sign-off left CI to keep it within its 30
minutes. Alone on a clean clone of 00ae1db, whose commits after f7e902b
change documents, run records and the own clock-slew check's report, CI
passed in 2,133 s, over its 30 minutes. Every step took longer than in the
first run, the unchanged function checks and mutants by 40% and 38%, so
the machine ran slower; the cause was not found.

6 Not run
---------

* The eight released configurations were not signed off again; their
  layouts were held to their releases' digests.
* Revision A's models were not compared with flat timing.
* The derivative's power was measured at WINDOW = 8 only.
