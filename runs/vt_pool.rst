.. ============================================================================
.. vt_pool.rst : RVT-capable pool per unit and a trial swap at placement
.. ============================================================================

================================================
Run record: RVT pool and trial swap at placement
================================================

The leakage ECO must bring RVT to at least 30% of cells, and finding R12 of
the design review asked whether the stages outside the lanes could take it.
``make vt_pool`` ran scripts/vt_pool.tcl on a copy of the placed database
(6_dpl.odb, LANES = 5, 50,923 cells) at the slow corner with placement
parasitics and ideal clocks.

Every cell that is not RVT was first swapped to its RVT twin at once. That
gave a core_clk WNS of -365.3 ps over 2,263 endpoints, against -22.1 ps over
7 before. The rotator stage from window_c to cx_s2[1][19] arrives at 751 ps
as placed and at 1,149 ps in RVT, against 832 ps required. Single-cell
estimates admit 99% of cells, but their slowdowns add up along the multiply
and adder paths. The script then kept, by retiming, only the swaps that keep
every endpoint within 10 ps of its margin.

The table gives the result by unit. The pool is the cells that are RVT
already or can be swapped with no new setup miss.

==================  ======  ======  ======  =====  ======  ==========
unit                cells   LVT     RVT     SLVT   pool    pool share
==================  ======  ======  ======  =====  ======  ==========
u_rotator           4,910   1,656   2,934   320    4,077   83.0%
u_godard            3,910   1,025   2,584   301    3,268   83.6%
u_accum_x, _y, _c   3,148   615     2,480   53     3,076   97.7%
u_search            1,829   346     1,418   65     1,774   97.0%
lanes (five)        22,899  8,301   13,320  1,278  18,902  82.5%
u_tone              5,964   1,404   4,277   283    5,150   86.4%
u_timing_loop       1,427   193     1,205   29     1,329   93.1%
u_pol_loop          1,651   66      1,575   10     1,641   99.4%
u_cdc               1,604   16      1,571   17     1,599   99.7%
u_regs              3,286   18      3,220   48     3,286   100.0%
other               295     1       291     3      295     100.0%
total               50,923  13,641  34,875  2,407  44,397  87.2%
==================  ======  ======  ======  =====  ======  ==========

The trial swap of the pool (9,522 cells) left core_clk at -22.1 ps over the
same 7 endpoints, which failed before the swap, and hclk at +642.1 ps. RVT
rose from 68.5% to 87.2% and SLVT fell from 4.7% to 3.3%. The 30% floor is
therefore not at risk, and the plan stands.

Not checked here: hold, the fast corner, the clock tree and routed
parasitics. Logic cells with flat names were assigned to a unit by the
registers that their fan-out reaches, so the unit rows are approximate.
