.. ============================================================================
.. clock_slew_parasitics.rst : clock-path slew on the sign-off's parasitics
.. ============================================================================

===========================================================
Run record: clock-path slew on the sign-off's parasitics
===========================================================

The specification limits the transition at every clock-tree pin to 80 ps,
met at the slow corner. The release 1.0 layout broke it at four pins, while
the own clock-slew check passed it at 78.3 ps. This record gives the three
extractions that the project then had, the cause in the tree, the fix, and
the figures before and after.

1 Three extractions of one layout
---------------------------------

The release 1.0 layout (build of commit 25e1c89 in the release run) was
timed by the own clock-slew script (scripts/clock_slew.tcl, OpenSTA, func
mode) on the SPEF of each extraction that the project had. The table gives
the four pins over the limit at SS.

=======================================  ==============  ==============  ==============
pin                                      router's own    own check's     sign-off's
                                         extraction      extraction      parasitics
=======================================  ==============  ==============  ==============
clkbuf_u_accum_c_u_bank0_u_macro/A       81.5 ps         78.3 ps         81.7 ps
clkbuf_u_accum_y_u_bank0_u_macro/A       80.9 ps         77.8 ps         81.0 ps
clkbuf_u_search_u_phasor_u_macro/A       80.1 ps         77.6 ps         80.6 ps
clkbuf_4_11__f_core_clk/A                80.4 ps         77.6 ps         80.5 ps
pins over 80 ps (of 10,124)              4               0               4
worst at TT / FF                         59.1 / 48.5 ps  55.1 / 43.9 ps  59.3 / 48.8 ps
=======================================  ==============  ==============  ==============

The router's own extraction was the final stage's, and its timer gave the
figures of final_limits.rpt (81.57 ps at the first pin). It guesses the layer
resistances from the wire sizes, and it gave 11% more capacitance in total
than the sign-off's (a median of +10.5% on the nets over 1 fF, from -12% to
+48%). The own check's extraction
(scripts/extract_rc.tcl) ran in OpenROAD without any cut resistance, so every
via was a short, and it read 3.4 ps low at the worst pin. The sign-off's
extraction sets the cut resistances that the platform's RC file gives. On
the placement estimates the same pin read 89.7 ps after repair and 90.4 ps
at global routing, but nothing acted on the estimate.

The project now has one extraction, flow/extract.tcl. It runs in OpenROAD
on one thread from the routed DEF and takes V1 to V8 from the platform's RC
file (V9 as V8). On the release 1.0 layout its SPEF equals the sign-off's
SPEF of each corner line for line, the header aside. The final stage and
the hand-off use it, and scripts/extract_rc.tcl is removed. The own
clock-slew check now reads the sign-off run's SPEF of each corner, and the
new own check ``own_parasitics`` compares the flow's SPEF with it after every
sign-off run.

Run on the release 1.0 layout, the changed checks fail as they must:

.. code-block:: text

   clock slew func  SS: worst 81.7 ps at clkbuf_u_accum_c_u_bank0_u_macro/A
                        (BUFx12f_ASAP7_75t_L), 4 of 10124 pins over 80.0 ps
   clock slew shift SS: worst 81.7 ps at clkbuf_u_accum_c_u_bank0_u_macro/A
                        (BUFx12f_ASAP7_75t_L), 4 of 10124 pins over 80.0 ps
   parasitics: .../capers_cdr/final.spef differs from .../parasitics/SS.spef:
               59922 nets differ, 0 missing, 1 extra, first _000001_
   Error: final.tcl, 51 final: 4 clock pins over 80 ps, listed in
          build/capers_cdr/reports/final_clock_slew.rpt

The last line is the final stage, which now stops on a clock pin over the
limit, run on a rebuild of the release 1.0 layout. The rebuild's SPEF from
the new extraction equalled the release run's sign-off SPEF at all three
corners, which also shows the rebuild to be the same layout.

2 Cause
-------

The 13 macro clock pins hang on the register tree through one buffer per
macro, placed beside its pins (run record "Macro clock pins on the register
tree"). The flow tried each buffer on the input nets of the eight nearest
leaves and on the two nets above each, in each size, and kept the choice
that brought the macro's pins nearest the mean arrival with their slew
within 64 ps. It never timed the tapped net itself. All seven buffers were
BUFx12f on level-2 nets, and three of them (u_accum_c.u_bank0,
u_accum_y.u_bank0 and the phasor memory) hung on the same net,
clknet_2_3_0_core_clk, over long wires. That net drives five level-4 tree
buffers (clkbuf_4_11__f_core_clk to clkbuf_4_15__f_core_clk) and the three
macro buffers, and the long wires to the macros slowed the whole net. The
fourth pin over the limit is the first of those tree buffers, and the other
four lay at 78.7 to 79.8 ps. The repair stages left the clock
nets alone, since repair_design does not touch them.

3 Fix
-----

* Tap choice (flow/clocks.tcl, tap_macro_buffer): a tap is taken only where
  every load of the tapped net also stays within the 64 ps aim. The delay
  that the new load adds to the tapped net's own loads counts against the
  choice, together with the macro's offset from the mean, because that
  delay moves every register below them.
* Repair (flow/repair.tcl, flow/grt.tcl, repair_clock_slew): after setup and
  hold repair, the driver of every clock net with a load over 70 ps (the
  limit less 10 ps) is moved one size up the tree's buffer list, for up to
  three rounds. Both stages now write a clock-slew report.
* Final stage: the flow stops when a clock pin is over the limit on the
  extracted wires.

Run on the release 1.0 tree (its 7_cts database), the repair stage moved
one driver up twice and left the worst pin at 69.9 ps on the placement
estimate, where the old stage had left 89.7 ps:

.. code-block:: text

   repair_clock_slew: round 1, 1 clock nets over 70 ps, 1 drivers resized
   repair_clock_slew: round 2, 1 clock nets over 70 ps, 1 drivers resized
   repair_clock_slew: 0 clock nets left over 70 ps

With the new tap choice the repair found nothing to do. The flow's log gives
the taps of the new tree:

.. code-block:: text

   cts: u_accum_c.u_bank0.u_macro on clknet_2_3_0_core_clk by ..., BUFx12f,
        262.1 ps against a mean of 267.0, tapped net 56.5 ps slew and 7.7 ps later
   cts: u_accum_y.u_bank0.u_macro on clknet_4_11__f_core_clk by ..., BUFx12f,
        284.6 ps against a mean of 267.3, tapped net 18.3 ps slew and 5.2 ps later
   cts: u_search.u_phasor.u_macro on clknet_4_16__f_core_clk by ..., BUFx12f,
        275.2 ps against a mean of 267.3, tapped net 36.9 ps slew and 9.0 ps later

Two macros moved to level-4 nets nearer their pins, and the phasor memory
to a net of its own. Only u_accum_y.u_bank1 still shares clknet_2_3_0.

4 Results
---------

The release 1.1 run (run record "Release 1.1") timed both layouts with the
own check on the sign-off's SPEF of each corner. The table gives the worst
clock-network pin against release 1.0 on the same parasitics. The base and
the ECO give the same figures, and both modes the same.

==================  ==========================  ==========================
corner              release 1.0 (section 1)     release 1.1
==================  ==========================  ==========================
SS, func and shift  81.7 ps, 4 pins over 80 ps  62.6 ps, 0 pins over
TT, func and shift  59.3 ps                     43.4 ps
FF, func and shift  48.8 ps                     37.0 ps
==================  ==========================  ==========================

The worst pin at SS is now the output of clkbuf_u_accum_c_u_bank0_u_macro,
17.4 ps inside the limit. The sign-off's clocks check gave a register spread
of 26.1 ps (29.6 ps in release 1.0) and port registers 15.3 ps from the mean
(11.0 ps), both within the specification's 30 ps. The flow's final report
put the macros at -8.0 to +18.6 ps from the mean. Setup slack at SS fell
from +49.7 to +48.5 ps on the base and from +14.3 to +9.8 ps after the
leakage ECO, and hold at FF from +9.8 to +9.4 ps.

5 Not checked
-------------

The tap choice and the repair work on placement estimates, with the clock
wires taken on M5. The margin they leave after routing is measured, not
derived. The study of section 1 timed func mode only; the changed checks ran
both modes on the release 1.0 layout.
