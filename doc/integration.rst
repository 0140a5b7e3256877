.. ============================================================================
.. integration.rst : notes for integrating Capers-CDR at the top
.. ============================================================================

=============================
Capers-CDR integration notes
=============================

1 Placement in the DSP
======================

The block is placed once for each optical carrier. The dispersion equalizer
abuts the west edge, where bin_valid, bin_start and bin_data arrive with an
input delay of 400 ps. The interpolators sit east of the block, and the phase
words leave the east edge below the keep-out with an output delay of 445 ps
into 10 fF. The AHB-Lite fabric, the clocks, the resets and the test ports
reach the south edge. The northeast corner of the outline, 20% of the width
by 25% of the height, is left free on every layer for the die's process and
thermal monitor and its analog routing.

2 Clocks and resets
===================

core_clk and hclk are asynchronous and must both run while either reset is
asserted. core_rst_n must be held low for at least 12 core_clk cycles and
4 hclk cycles, and hresetn for at least 3 hclk cycles. The reset lags at the
ports are given in the specification, section 7.2. A reset of hclk alone
leaves the core running with its last applied configuration.

3 Software sequence
===================

After reset, software loads all 64 phasor words (eight words a bin, the
hypothesis 7 word last), writes CONTROL, WINDOW, the gains and the deltas,
and writes APPLY. The set takes effect at the next window start. The status
snapshot is refreshed once a window, and ERRORS is cleared by writing ones.

4 Power and test
================

The block has one supply, VDD and VSS, on M8 and M9 straps. The SRAM powers
used for the drop analysis are estimates: 3 mW for each fakeregfile_64x64
and 5 mW for the fakeram7_64x256. In test mode every macro enable is low, the
reset synchronizers are bypassed and the 16 scan chains shift at 100 MHz
with scan_en and test_mode at 1.

5 Spare cells
=============

Both grades carry 736 spare cells in 46 groups, for a later change that
reuses the base layers and changes only metal. They are fixed in place,
every input is tied through its group's TIEHIx1 or TIELOx1, and every other
output is left open. The spare flops are scan flops with D, SE, SI and CLK
tied low, and they are on no scan chain, so the 16 chains of section 4 are
unchanged by them. In the first build with spares the flops' CLK pins are
still unconnected (hand-off datasheet, section 4.5). The spares are LVT and keep their Vt through the leakage
ECO.

The spares are instances of the hand-off netlist named
``spare_<region>_<NN>_<kind>``, with tie nets ``spare_<region>_<NN>_one`` and
``spare_<region>_<NN>_zero``. A top-level flow must keep them and must not
connect their open outputs. Cell counts of the block should give the spares
apart from the function cells. The hand-off datasheet, section 4.5, lists the
groups by region with their share of each region's density.
