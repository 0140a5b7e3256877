.. ============================================================================
.. worst_paths_reading.rst : what limits setup and hold at sign-off
.. ============================================================================

=============================================
Run record: reading of the worst timing paths
=============================================

The base layout of release 1.0 closes at 888.889 ps at the slow corner with
+49.7 ps of setup slack, and holds at the fast corner with +9.8 ps. This
record reads the tables of "Worst timing paths of the sign-off run" to find
what sets those two figures. The tables were made by ``make worst-paths``
on the release run (run record "Release 1.0"), from its sign-off run of
capers_cdr. The per-unit figures of section 1 come from the endpoint slacks
of the same run (``python3 scripts/eco_units.py``, base column).

1 Setup
-------

All ten worst setup paths of func at SS lie in the tone unit (u_tone). They
run from the operand register of the power stage (operand_s1) into the 16 by
17 bit partial products of the squares (re_hl_s2, im_hl_s2), through 19 to
22 cells. The worst path is split as follows.

==================================  ==========================================
item                                worst path, u_tone.operand_s1[17] to
                                    u_tone.re_hl_s2[21]
==================================  ==========================================
clock at the launching register     256.1 ps after the edge
skew to the capturing register      -38.5 ps
cells                               19: 6 LVT, 5 RVT, 8 SLVT
wires                               0.6% of the delay, 17% of the load
slack                               +49.7 ps
==================================  ==========================================

The path is limited by logic depth and by clock skew, not by wires. Its
wires carry 0.5 to 1.0% of the delay on every one of the ten paths. The
clock reaches the squarer registers about 38 ps before the operand register,
because the two sit behind different clock gates (u_gate_s1 and u_gate_s2),
and the tree does not balance gated branches closely. The next units follow
at some distance.

=============  ===========
unit           worst slack
=============  ===========
u_tone         +49.7 ps
u_rotator      +58.6 ps
lanes          +60.4 ps
u_timing_loop  +65.2 ps
u_pol_loop     +65.3 ps
u_godard       +69.6 ps
=============  ===========

Of the ports, the phase words are the closest to their budget. Their worst
path (phase_y[9]) uses 315.0 ps of the 443.9 ps that the 445 ps outside
budget leaves, a margin of +128.9 ps (section 4 of the tables).

2 Hold
------

Hold at FF is limited by the scan stitching. All ten worst hold paths are a
register output wired straight to the SI pin of the next flop of its chain,
one cell, at +9.8 to +10.7 ps. Their capturing clock arrives 20 to 24 ps
after the launching one, because each link crosses from one clock gate's
branch to another. The same path is the worst hold path in shift, since the
SI checks stand in both modes. Shift setup is at +7720.6 ps and limits
nothing.

3 Next move
-----------

Setup at the base has margin to spare, and the leakage ECO spends it: the
ECO's layout closes at +14.3 ps, with every unit that it worked on within 14
to 20 ps of its bound (run record "Leakage ECO on the routed base"). The
moves below were read from the tables and none of them was tried.

* Balance the two gated branches of u_tone, so that the squarer registers
  are clocked no earlier than the operand register. That is worth up to
  38 ps on these paths, if the paths out of the squarer registers have the
  room, which the tables do not show, and would let the ECO swap more of
  the tone unit's cells.
* Hold needs no action. Should it have to grow, the chains can be reordered
  so that no link crosses from one clock gate's branch to another.
