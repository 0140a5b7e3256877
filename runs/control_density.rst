.. ============================================================================
.. control_density.rst : control region over its density ceiling
.. ============================================================================

===================================================
Run record: control region over its density ceiling
===================================================

The own layout check of the clean-checkout sign-off of f0a9d63 failed one
item, the density of the control region (AHB slave, register file,
crossings) on the final layout.

.. code-block:: text

   density control              FAIL   68.2 % of 946.1 um2

1 Cause
-------

The region was counted on that layout by cell class (centre of each cell in
the region, fillers left out). Of its 645.5 um2, the cells added after
placement were the hold buffers (259 cells, 19.4 um2), the clock-tree
buffers (76, 14.7 um2), setup repair buffers (159, 11.4 um2) and the AHB
port buffers (87, 6.7 um2). They all land there because the AHB pins lie
along the region's south edge and the AHB inputs and the crossings need hold
buffers at the fast corner. The region report of each stage showed where
the room went.

==================  ==========  ==========  ==========
stage               6_dpl       8_repair    final
==================  ==========  ==========  ==========
control density     63.9%       67.2%       68.2%
==================  ==========  ==========  ==========

The placer's target density was 66%, above the ceiling itself, and the
region attracts its logic to the pins, so it was packed to 64% before any of
the growth arrived.

2 Fix
-----

flow/gpl.tcl puts a partial placement blockage over the control region for
global placement only, with a maximum density of gpl_control_density over
gpl_density = 58/66, and removes it before detailed placement. The cap
leaves the 4.3 points of growth measured above, and 2.7 points more, under
the 65% ceiling. The other regions keep the placer's uniform target. The
derivation stands in the specification, section 9.2.

3 Result
--------

Densities of the own layout check on the final layout. The first column is
the layout of f0a9d63. The second is the layout with the cap (commit
e284e44, make gds with THREADS=4). The third adds the repair margins of
d288f1f and is the layout of the release run (run record "Release 1.0").

==================  ==========  ==========  ==========
region              f0a9d63     cap         release
==================  ==========  ==========  ==========
front end           60.4%       61.4%       61.3%
lanes               63.1%       63.1%       63.2%
tone and loops      53.5%       54.7%       54.8%
control             68.2%       59.6%       59.5%
macro band          52.0%       53.0%       53.1%
==================  ==========  ==========  ==========

The control region stood at 55.5% at detailed placement and 58.7% after
repair with the cap. The cells it no longer holds went mostly to the front
end (+1.0 point). With the cap alone the sign-off setup slack at SS fell
from +30.0 to +29.5 ps and hold at FF rose from +8.7 to +9.5 ps (whole
sign-off run on e284e44 plus the leakage ECO commits); the repair margins
of d288f1f then restored setup, as the release record gives.
