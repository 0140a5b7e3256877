.. ============================================================================
.. release_1_5.rst : release 1.5, the compact derivative signed off
.. ============================================================================

=======================
Run record: Release 1.5
=======================

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_LIST="capers_cdr_compact
capers_cdr_compact_leak"`` ran on a fresh clone of commit eb46c16, with an
empty build folder, an empty HOME and only PATH, FLOW_HOME, PDK_ROOT, PDK and
PYTHON_EXE set. It started at 20:38 and ended at 22:04 with exit 0 (5,177 s). It
wrote revision B's sources, rebuilt both released grades and the compact
derivative from the RTL side by side, made revision B's metal-only ECO on
each grade, held the six released layouts to the digests of release 1.4,
signed off the two compact configurations side by side (``SIGNOFF_JOBS``
6), each followed by the own checks and their bad inputs on its layout, and
ran the compact's hand-off bad copies. ``signoff run --release -j 3`` then
ran on both compact configurations on the same build.

The run deviated from one clean pass in these ways, none of which changed a
layout or an input of it:

* CI ran on another clean clone of the same commit beside the build's
  first 35 minutes (section 5).
* The compact's committed LEF and timing models (commit 538fde1) were made
  by ``make GRADE=capers_cdr_compact handoff-commit`` on the development
  build. The release run's final DEFs of both compact layouts equal that
  build's byte for byte, and the sign-off's rebuilt check passed.
* The worst-path tables of capers_cdr_compact_leak were made from the
  release build while the ``--release`` runs went on.

1 Sign-off command
------------------

Both configurations gave SIGNOFF PASS in their recorded runs and in the
release runs.

.. code-block:: text

   SIGNOFF PASS capers_cdr_compact: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS capers_cdr_compact_leak: 31 passed; not applicable: antenna, levels, record
   release: SIGNOFF PASS capers_cdr_compact: 31 passed; not applicable: frozen, antenna, levels
   release: SIGNOFF PASS capers_cdr_compact_leak: 32 passed; not applicable: antenna, levels

The recorded runs took 1,833 and 1,855 s and peaked at 14.54 and 14.60 GB
of summed memory, 4 minutes in (scripts/peak_memory.py). They wrote the
compact rows of runs/signoff.csv, which the release runs' record check
compared with. The release runs took 3,468 and 3,510 s side by side and
exited 0 at 23:03.

2 The six released layouts
--------------------------

``make layout_digest_check`` compared each rebuilt layout with the digest of
its release 1.4 layout (digest/release_1_4, written from the release 1.4
build of commit 9882fde by scripts/layout_digest.py). All six were equal in
every GDS layer, every net's wiring and pins, every placement and the rest
of the DEF.

.. code-block:: text

   layout_digest: 250195 instances, 49 layers, 60616 nets (60465 routed) equal to digest/release_1_4/capers_cdr.json
   layout_digest: 245406 instances, 49 layers, 62540 nets (62398 routed) equal to digest/release_1_4/capers_cdr_fast.json
   layout_digest: 245406 instances, 49 layers, 62554 nets (62412 routed) equal to digest/release_1_4/capers_cdr_fast_revb.json
   layout_digest_check: the six layouts of build are equal to digest/release_1_4

The revision B stage's own digest check of each start against eco/digest
passed too. The six configurations were therefore not signed off again,
and their release 1.4 verdicts stand on identical layouts. The digest check
was seen to refuse a copy of the capers_cdr layout with one M4 segment of
net _000001_ moved up one track in the DEF and the GDS, naming the layer,
its tile, the net's bucket and the net.

3 Compact figures
-----------------

The table gives the compact derivative's figures from the release run's
sign-off reports and own checks, against the released grade's leakage ECO
and revision B in release 1.4.

===============================  ===============  ===============  ===============
figure                           capers_cdr_revb  compact          compact ECO
                                 (release 1.4)
===============================  ===============  ===============  ===============
die                              169.830 x        160.704 x        the same
                                 106.110 um       100.440 um
die area                         18,020.7 um2     16,141.1 um2     the same
area saved                       n/a              1,879.6 um2      the same
                                                  (10.4%)
utilization of the free area     53.8%            62.00% (66.79%   the same
                                                  with spares and
                                                  repair)
setup, func, SS                  +9.8 ps          +45.2 ps         +9.6 ps
setup, func, FF                  +350.8 ps        +293.3 ps        +280.6 ps
hold, func, SS                   +28.1 ps         +22.9 ps         +22.8 ps
hold, func, FF                   +8.9 ps          +7.4 ps          +7.4 ps
port registers, core_clk         28.1 ps          4.1 ps           4.1 ps
own clock slew, SS               62.8 ps          65.0 ps          65.0 ps
IR drop VDD / VSS                0.83 / 0.91%     0.84 / 0.90%     0.83 / 0.90%
worst drop at a macro clock      0.83 / 0.91%     0.52 / 0.64%     0.52 / 0.64%
buffer, VDD / VSS
workload power, TT               77.54 mW         77.77 mW         77.61 mW
SLVT / RVT                       3.6 / 82.8%      9.4 / 60.9%      4.9 / 76.8%
function cells and spares        54,695 + 736     54,358 + 736     the same
===============================  ===============  ===============  ===============

Region densities of the own layout check, with spares: front end 69.4%,
lanes 68.2%, tone and loops 65.8%, control 63.3%, macro band 67.3%, under
the compact's 73%. The 46 spare groups stand 10, 12, 12, 9 and 3 by
region as released. The port-register figure is item
port_skew/func/SS/core_clk of the sign-off's clocks check
(u_tone.power_x[24] at 227.8 ps against a mean of 231.9 ps, 0 of 143 port
registers over). The drop's worst points are no longer macro clock
buffers: VDD at _071259_ (33.966, 76.95) um and VSS at _070772_ (47.682,
97.2) um. Hold at FF is 1.5 ps less than released, on
u_rotator.cx_s2[0][8] to cx_s2[0][5] through the scan input.

4 Own checks and hand-off
-------------------------

Every own check passed on both compact layouts and refused its bad input,
14 refusals on each: the four layout-check cases, the buffer-drop list on
voltage files without the buffers, the three footprint cases (a keep-out
of 0.2 W by 0.25 H, a pin one track off, two pins swapped), the scan shift,
the four-state run, the clock slew, the parasitics, the Vt mix and the LEF
footprint comparison. ``make GRADE=capers_cdr_compact handoff-bad``
refused all 10 damaged copies. The arc comparison of the compact's models
(``make arc_compare``) passed on every port of both modes at SS, TT and FF
on the release build, with the figures of the development build's run of
the same layout. That of capers_cdr_revb's models ran on the release 1.4
build (hand-off datasheet, section 2.5).

5 CI
----

``.ci/run`` passed on a clean clone of eb46c16 with an empty HOME: 17
steps, 1,853 s, beside the release build's grade builds. The compact's
steps took 91 s (placement), 313 s (early sign-off) and 41 s (layout and
footprint checks). Alone on a clean clone of 359e083, whose commits
after eb46c16 change documents and runs/signoff.csv only, it passed in
1,489 s, with 64, 253 and 50 s for the compact's three steps, within the
30 minutes that CI is allowed with the compact added.

6 Not run
---------

* The six released configurations were not signed off again; their
  layouts were held to release 1.4's by digest.
* The fast grade's models and revision A's were not compared with flat
  timing.
