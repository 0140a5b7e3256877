.. ============================================================================
.. base_findings_1_3.rst : port registers and VSS drop of release 1.3
.. ============================================================================

==========================================
Port registers and VSS drop of release 1.3
==========================================

Release 1.3 passed sign-off on all four configurations, but two figures
moved against release 1.2.1 with no change meant to move them. The released
grade's core_clk port registers went from 15.5 to 28.2 ps off their mean
arrival at SS (target 30 ps, sign-off limit 44.4 ps), and the fast grade's VSS drop from 0.97% to
1.13% (limit 3%). This record finds the cause of each on the two release
builds, which were read and not changed. Release 1.2.1 was built from commit
668ea86 and release 1.3 from f6381fb. No layout was rebuilt.

1 Port registers of the released grade
--------------------------------------

1.1 The figure
~~~~~~~~~~~~~~

The sign-off's clocks check writes the figure as item
port_skew/func/SS/core_clk of signoff/capers_cdr/report.json in each build.
The register arrivals behind it are the sink rows of
signoff/capers_cdr/timing/func/SS/sta.tsv, and the mean is that of its
7,466 core_clk registers.

.. code-block:: text

   release 1.2.1  port_skew/func/SS/core_clk  0.015543 ns (at most 0.044444),
                  u_timing_loop.phase_valid$_SDFF_PP0_/CLK at 0.2529, mean 0.2374; 0 of 143 port registers over
   release 1.3    port_skew/func/SS/core_clk  0.028152 ns (at most 0.044444),
                  u_timing_loop.phase_y[13]$_SDFF_PP0_/CLK at 0.2673, mean 0.2391; 0 of 142 port registers over

One group of registers moved. The 32 phase-word registers
(u_timing_loop.phase_x and phase_y) are clocked through one gate,
u_timing_loop.u_gate_phase.u_icg, and in release 1.3 every one of them is
about 28 ps late. The table gives the offsets from the mean in the sign-off
runs of both releases, over the port registers that the timer run of
section 1.2 lists (143 and 142, the sign-off's counts).

=============================  ==============  ==============
port registers                 release 1.2.1   release 1.3
=============================  ==============  ==============
phase words (32)               +0.7 to +2.1    +27.1 to +28.2
all others (111 and 110)       -4.3 to +15.5   -11.8 to +7.9
u_timing_loop.phase_valid      +15.5           +7.9
mean of the registers          237.4 ps        239.1 ps
=============================  ==============  ==============

1.2 Clock path of the phase words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/port_clock_paths.tcl times each final DEF in OpenROAD with the
flow's slow-corner views, the sign-off's SS parasitics and the functional
constraints of the build's commit. It lists the port registers and walks
the clock path of the latest and earliest and of any register named to it.
Its mean and offsets equal the flow's own final report
(reports/final_arrivals.rpt: mean 259.4 ps, port offset +29.9 ps). It reads
every register 17 to 22 ps later than the sign-off, most of it at the clock
port, whose drive reaches the root buffer at 28.1 ps. The offsets from the
mean agree within 2.5 ps (+29.9 against +28.2 ps for phase_y[13] in 1.3,
+13.0 against +15.5 ps for phase_valid in 1.2.1).

The lines below are the path of u_timing_loop.phase_y[13] in both runs,
with the slew, next-stage arrival and net columns left out. Arrivals are in
ps at each cell's clock input and output, loads count the pins of its output
net, and the wire is the net's routed length in the DEF.

.. code-block:: text

   release 1.2.1: arrival 259.0 ps, +1.2 ps from the mean
     instance                           master                  x       y     in    out loads wire_um cap_fF
     clkbuf_0_core_clk                  BUFx16f_ASAP7_75t_L  71.66   57.10   29.3   67.0     3   127.3  23.66
     clkbuf_1_1__f_core_clk             BUFx12f_ASAP7_75t_L 117.29   41.72   74.0  108.9     7   154.9  32.22
     clkbuf_leaf_21_core_clk            BUFx12f_ASAP7_75t_L 119.34   18.23  116.2  151.5     7    89.9  25.97
     u_timing_loop.u_gate_phase.u_icg   ICGx1_ASAP7_75t_R    99.31   14.98  156.9  196.4     1     0.2   2.29
     clkbuf_0__009131_                  BUFx16f_ASAP7_75t_L 100.44   14.71  196.6  228.9     4    70.7  16.19
     clkbuf_leaf_0__009131_             BUFx6f_ASAP7_75t_L   79.76   17.95  231.9  258.0    10    17.1   6.90

   release 1.3: arrival 289.3 ps, +29.9 ps from the mean
     clkbuf_0_core_clk                  BUFx16f_ASAP7_75t_L  69.23   48.20   28.1   70.5     6   242.2  43.80
     clkbuf_2_3__f_core_clk             BUFx6f_ASAP7_75t_L   90.29   26.86   78.9  121.3     8    88.9  20.60
     clkbuf_3_2__f_core_clk             BUFx8_ASAP7_75t_L    81.32   30.64  124.8  169.8     2    86.1  16.50
     clkbuf_leaf_59_core_clk            BUFx12f_ASAP7_75t_L  92.72   29.30  172.8  206.8     8   152.5  29.29
     u_timing_loop.u_gate_phase.u_icg   ICGx1_ASAP7_75t_R    85.05   16.07  210.9  252.2     1     1.4   2.49
     clkbuf_0__009131_                  BUFx16f_ASAP7_75t_L  85.32   15.26  252.6  287.3    32    32.0  19.26

In release 1.2.1 the gate hangs three buffers below the port and feeds its
registers through two buffers. In release 1.3 it hangs four buffers below
the port, next to its registers, and one BUFx16f drives all 32. The gate's
clock comes 54.0 ps later (210.9 against 156.9 ps), the branch below it is
23.7 ps shorter, and the registers end 30.3 ps later against a mean that
moved 1.6 ps.

Two of the nets above the gate also drive macro clock buffers in the macro
band, 73 to 74 um to the north. clknet_3_2__f_core_clk, a BUFx8 with two
loads, reaches clkbuf_u_accum_y_u_bank1_u_macro at (86.35, 103.68), which
is most of its 86.1 um and 16.5 fF, and the BUFx8 takes 45.0 ps.
clknet_leaf_59_core_clk drives the gate, u_timing_loop.u_gate_dgd.u_icg,
five BUFx4 leaves and clkbuf_u_accum_c_u_bank0_u_macro at (106.33, 103.68).
The tree stage's log (logs/7_cts.log) gives both taps:

.. code-block:: text

   cts: u_accum_c.u_bank0.u_macro on clknet_leaf_59_core_clk by clkbuf_u_accum_c_u_bank0_u_macro, BUFx12f_ASAP7_75t_L,
        264.2 ps against a mean of 267.5, tapped net 54.0 ps slew and 7.8 ps later
   cts: u_accum_y.u_bank1.u_macro on clknet_3_2__f_core_clk by clkbuf_u_accum_y_u_bank1_u_macro, BUFx12f_ASAP7_75t_L,
        236.8 ps against a mean of 267.8, tapped net 46.1 ps slew and 9.7 ps later

No macro tap of release 1.2.1 lies on the phase words' path.

1.3 The candidates
~~~~~~~~~~~~~~~~~~

The macro taps were tested with the same script on placement estimates,
the estimate that the tree stage prices its taps with, first on the layout
as built and then with the input of one or both macro buffers taken off its
net. The table gives the arrivals of these timer runs. The estimates run
about 25 ps later than the extracted wires, so only the offsets compare.

========================================  ========  ===================  =======================
release 1.3 layout, placement estimate    mean      phase_y[13]          worst port register
========================================  ========  ===================  =======================
as built                                  284.4 ps  315.1 ps, +30.7 ps   +30.7 ps (phase words)
u_accum_y.u_bank1 buffer taken off        284.1 ps  298.8 ps, +14.7 ps   +14.7 ps (phase words)
u_accum_c.u_bank0 buffer taken off        284.3 ps  309.4 ps, +25.1 ps   +25.1 ps (phase words)
both taken off                            284.0 ps  293.1 ps, +9.1 ps    -13.2 ps (phase_valid)
release 1.2.1 layout as built             284.5 ps  284.3 ps, -0.3 ps    +13.7 ps (phase_valid)
========================================  ========  ===================  =======================

The clock-slew repair that judges driver pins is not the cause. The flow's
arrival report of each stage (clock, pins, mean, earliest, latest, spread
and port offset in ps, port register) shows the offset in place after the
tree stage, before any repair ran:

.. code-block:: text

   reports/7_cts_arrivals.rpt    core_clk  7473  268.2  236.7  317.1  80.4  +29.6  u_timing_loop.phase_y[13]$_SDFF_PP0_
   reports/8_repair_arrivals.rpt core_clk  7473  268.2  236.9  317.4  80.5  +29.8  u_timing_loop.phase_y[13]$_SDFF_PP0_
   reports/final_arrivals.rpt    core_clk  7473  259.4  227.7  299.5  71.9  +29.9  u_timing_loop.phase_y[13]$_SDFF_PP0_

The repair resized one driver in release 1.3 (``repair_clock_slew: round 1,
1 clock nets over 70 ps, 1 drivers resized`` in logs/8_repair.log). Against
7_cts.def it is clkbuf_u_search_u_phasor_u_macro, BUFx4 to BUFx6f, on
clknet_leaf_31_core_clk, off the phase words' path.

No spare cell is on a clock path, since the spare registers' clocks are
tied. The nearest group, spare_control_08 at (82.134, 11.61), lies 4 um
south of the gate. The spares did change the placement that the tree was
built from, and every clock buffer of release 1.3 stands elsewhere (the
root moved from (71.66, 57.10) to (69.23, 48.20)). Their share in where the
gate landed in the tree was not separated.

1.4 Cause
~~~~~~~~~

The macro clock taps of the tree stage caused the rise. tap_macro_buffer in
flow/clocks.tcl prices a tap by the macro's own offset from the mean plus
the delay that the new load adds to the tapped net's loads. It does not see
where the registers below those loads stand against the mean or the port
target, and each macro is priced alone. In release 1.3 two taps, 9.7 and
7.8 ps by the tree stage's estimate, landed on the two nets above the phase
words' gate, which already sat at the deep end of the tree. With both
buffers off, the estimate puts the phase words at +9.1 ps and the worst port
register at 13.2 ps, as in release 1.2.1. The fast grade's port registers
(12.0 ps) are not affected.

This is a fault of the base layout flow. No flow file was changed. Two items
go to the next base release:

* Price a macro tap by the offsets that it leaves at the registers below the
  tapped net, port registers first, with the taps already made included, or
  keep taps off the nets above a port registers' gate.
* Let the tree stage fail when the port offset of its own arrival report is
  over the target. In release 1.3 it wrote +29.6 ps and went on.

2 VSS drop of the fast grade
----------------------------

2.1 The worst point
~~~~~~~~~~~~~~~~~~~

The sign-off's ir check of capers_cdr_fast gave these lines (report.json)
in the two releases.

.. code-block:: text

   release 1.2.1  drop/VSS 0.96643 % (at most 3), 6.77 mV at clkbuf_u_accum_c_u_bank1_u_macro (122.472, 103.68)
                  drop/VDD 0.93657 % (at most 3), 6.56 mV at clkbuf_u_accum_x_u_bank0_u_macro (35.478, 103.95)
   release 1.3    drop/VSS 1.131 % (at most 3), 7.92 mV at _066257_ (35.397, 104.76)
                  drop/VDD 1.0063 % (at most 3), 7.04 mV at _065566_ (35.397, 104.49)

The worst point of release 1.3 is the west end of the VSS rail at y 104.76,
in the short rows between u_accum_x.u_bank0 and u_accum_x.u_bank1. The rows
start at x 34.88, at the halo of u_accum_x.u_bank0, and the first V2 to V4
stack on the rail is at the VSS strap at x 38.1. The rail end is fed from
the east alone, 3.2 um from its stack, like every row end beside a bank
(run record "VSS drop at the register files' short rows", section 1). Its
load is the macro clock buffer of u_accum_x.u_bank0, a BUFx12f that draws
55.0 uA. In release 1.2.1 the same buffer stood at the same x on the rail
at y 103.68, where its node dropped 6.74 mV, 0.03 mV under that run's worst
point. The VDD worst point moved with it and lies on the buffer's VDD rail.

The table compares the rail ends of the buffer. Currents are the sign-off
run's instance powers (power/instances.tsv, the same as its ir/VSS.tcl)
over 0.7 V, and the drops and branch currents are those of its
ir/VSS.voltage.csv and ir/VSS.current.csv.

=========================================  ======================  ======================
figure                                     release 1.2.1           release 1.3
=========================================  ======================  ======================
buffer place, orientation                  (34.992, 103.68) N      (34.992, 104.49) FS
VSS rail                                   y 103.68                y 104.76
load from the row end to x 38.1            60.0 uA in 8 cells      64.1 uA in 9 cells
drop at the buffer's node (x 35.478)       6.74 mV                 7.92 mV
drop beside the stack (x 37.9 to 38.0)     3.62 mV                 3.82 mV
drop along the rail end                    3.12 mV                 4.09 mV
rail current at x 36.1, M1 / M2 / V1       16.7 / 25.7 / 12.3 uA   21.9 / 33.4 / 0.0 uA
rail end, drop over the buffer's current   57 ohm over 2.43 um     74 ohm over 2.51 um
cells in the 20 um square round the point  660, 575 uA             485, 698 uA
  of them registers                        34                      150
  of them clock buffers                    3, 84 uA                8, 198 uA
drop at c_bank1's buffer (122.472)         6.77 mV                 6.89 mV
=========================================  ======================  ======================

2.2 Cause
~~~~~~~~~

The buffer moved up four rows. In release 1.3 the placer put the input
stage of u_accum_y in this corner: registers of u_accum_y.product_s1 and
product_s2, with the INVx1 cells between the u_godard.im_s3 outputs and
their D pins, and the gated root of their clock (clkbuf_0__009101_,
BUFx16f). Before the tree stage (6_dpl.def) the row-end sites at x 34.992
from y 103.41 to 104.49 held such cells, so the tree stage's new buffer was
legalized at y 104.49. The corner draws 21% more current than in release
1.2.1, and the stack on the new rail is 1.65 um up its M5 strap from the V5
at y 103.113, against 0.57 um. The drop beside the stack rose by 0.2 mV.

Most of the rise is on the rail end itself. In release 1.2.1 the analysis
placed the M1 nodes of this rail 18 nm off its M2 nodes, and the V1 links
between them carried 12.3 uA along the rail, a third path beside M1 and M2.
In release 1.3 the nodes line up and the V1 links carry nothing. M1 and M2
in parallel give 27.9 ohm per um at the analysis' sheet resistance (run
record "VSS drop at the register files' short rows", section 2), which is
70 ohm over the 2.51 um of release 1.3, close to the 74 ohm seen. The 57 ohm
of release 1.2.1 is less than the two rails allow over its 2.43 um (68
ohm). The release 1.2.1 figure at this end was therefore about 1 mV low, and
release 1.3 shows the load that the end carried in both.

The grid is the same in both builds (M5 VSS straps at x 38.1 and 43.5 on
these rows, end caps at x 34.884). The nearest spare group,
spare_macro_band_00 at (41.364, 91.8), lies 13 um south, and its 16 cells
draw 0.03 uA. The spares and taps are not the cause, except as far as the
spare groups moved the placement.

The fast grade's drop is far under its limit and no fix was made. One item
goes to the next base release: the macro clock buffers stand at the row
ends beside the macro pins, so each BUFx12f hangs 55 uA on a rail end 2.1 to
3.2 um from its stack. Placing the buffer beside the first stack, or giving
the rail end a stack of its own, would take most of the 4.1 mV that the
rail end adds at this point.

3 What was run
--------------

REL13 and REL121 below stand for the release 1.3 build and the release
1.2.1 build. Each timer run read the final DEF of the released grade with
the flow's slow-corner views and LEFs (LAYOUT_LIBS and LAYOUT_LEFS of the
Makefile) and constraints/capers_cdr_func.sdc of the build's commit (those
of 668ea86 for REL121, taken with git archive). The reports are in
build/base_findings/.

.. code-block:: text

   PORT_CLOCK_DEF=REL13/capers_cdr/final.def
   PORT_CLOCK_SPEF=REL13/signoff/capers_cdr/parasitics/SS.spef
   PORT_CLOCK_SDC=constraints/capers_cdr_func.sdc CORE_CLK_PERIOD_PS=888.889
   PORT_CLOCK_LIBS="$LAYOUT_LIBS" PORT_CLOCK_LEFS="$LAYOUT_LEFS"
   PORT_CLOCK_REGISTERS='u_timing_loop.phase_y[13]$_SDFF_PP0_ u_timing_loop.phase_valid$_SDFF_PP0_
                         u_pol_loop.pending_coef_q[2]$_DFF_P_ u_pol_loop.angle_q[15]$_SDFF_PP0_'
   PORT_CLOCK_REPORT=build/base_findings/rel13_ss.rpt
   openroad -no_init -exit scripts/port_clock_paths.tcl

The same ran on REL121 (rel121_ss.rpt). The placement estimates set
PORT_CLOCK_SPEF to an empty string, PLATFORM_DIR to the kit's platform and
PORT_CLOCK_WIRE_LAYER=M5, on REL13 (rel13_est.rpt) and REL121
(rel121_est.rpt). The three runs with taps taken off added
PORT_CLOCK_DETACH=clkbuf_u_accum_y_u_bank1_u_macro/A, the same for
clkbuf_u_accum_c_u_bank0_u_macro/A, and both (rel13_est_y1.rpt,
rel13_est_c0.rpt, rel13_est_both.rpt). Each run took 2 to 3 minutes on 4
threads and at most 1.35 GB. The script was seen to refuse a register that
the layout lacks:

.. code-block:: text

   port_clock_paths: no register u_timing_loop.phase_z[13]$_SDFF_PP0_ in the layout
   (exit status 1, after 23 s)

The VSS figures were read from REL121 and REL13/signoff/capers_cdr_fast
(report.json, ir/, power/instances.tsv) and the placements from
capers_cdr_fast/6_dpl.def, 7_cts.def and final.def of each build.
scripts/vss_drop.py drew the two rail ends for inspection (centre 36.5,
104, 12 um window), and the picture was not kept.

4 Not checked
-------------

* Nothing was rebuilt. The tap what-if takes the buffers off and leaves
  their macros unclocked. It times placement estimates, not a re-tapped and
  routed tree.
* The spares' share in the tree's shape and in the placement of the u_accum_y
  input stage was not separated. That needs a build without the spare stage.
* Why the sign-off reads every register 17 to 22 ps earlier than the timer
  run was not looked into past the clock port. The offsets agree within
  2.5 ps.
* The timer runs covered func at SS only. The leakage ECO layout
  (28.1 ps in the sign-off) shares the base's tree and was not traced.
* The VSS analysis was not run again. The rail resistance is inferred from
  its node drops and branch currents, and the VDD end was not examined.
