.. ============================================================================
.. specification.rst : Capers-CDR block specification
.. ============================================================================

==========================
Capers-CDR specification
==========================

1 Design
========

Capers-CDR is the clock recovery block of a two-carrier coherent receiver
DSP. The frequency-domain dispersion equalizer delivers one band-edge bin pair
per core cycle. The block averages Godard timing products per bin over a window
of 8 to 256 FFT blocks, searches eight differential group delay (DGD)
hypotheses on the averaged cross-polarization product, and drives two 16-bit
interpolator phase words with a valid strobe. A first-order polarization loop
steers a real 2x2 rotation ahead of the detectors. An AHB-Lite slave on hclk
holds the coefficients, the window length, the hypothesis phasors and the
status.

The block is one flat level, capers_cdr, with seven SRAM macros. It is closed
at 1.125 GHz (888.889 ps) at the slow corner and placed once per carrier. A
second speed grade of the same design closes at 1.25 GHz (section 12), and a
compact derivative of the 1.125 GHz grade takes about 10% less area
(section 13). A low-power derivative of the compact gates the macro clocks
(section 14).

1.1 Data flow
-------------

The core pipeline runs from west to east.

======================  ==========================================================  ======
unit (instance)         function                                                    stages
======================  ==========================================================  ======
cdr_bin_input           port register, bin and block counters, framing check        1
(u_input)
cdr_rotator             X' = cX - sY and Y' = sX + cY on both bins                  3
(u_rotator)
cdr_godard              Px, Py and Pc products                                      3
(u_godard)
cdr_accum               read, add and write back per bin, two cdr_bank each         4
(u_accum_x, _y, _c)
cdr_search              pass sequencer, phasor memory, Sx and Sy, LANES lanes       7.2
(u_search)
cdr_lane                Ac(k) times phasor, summed over 64 bins into T(h)           5
(u_lane_0 and up)
cdr_tone                powers of T(0..7), Sx, Sy; selects h*                       7.3
(u_tone)
cdr_timing_loop         PI loop, common phase theta, phase words                    5
(u_timing_loop)
cdr_pol_loop            first-order angle loop and rotation table                   4
(u_pol_loop)
cdr_ahb_regs (u_regs)   AHB-Lite slave, register file, staging and commit           hclk
cdr_cdc (u_cdc)         configuration set, phasor commit and snapshot crossings     both
======================  ==========================================================  ======

Clock gates, synchronizers and macros stand behind the wrappers
cdr_clock_gate, cdr_sync, cdr_reset_sync, cdr_bank and cdr_phasor_ram.

1.2 Parameters
--------------

The number of search lanes is the parameter LANES, 2 to 6. The search takes
P = ceil(8 / LANES) passes. The ID register reports both. The hardened block
uses the value chosen at trial synthesis, recorded in the run records.

2 Arithmetic
============

Every number is two's complement. The following operators are used in the
rest of this specification.

=================  =============================================================
operator           meaning
=================  =============================================================
rnd(x, s)          floor((x + 2^(s-1)) / 2^s), rounding half up, for s >= 1
sat(x, n)          x clamped to [-2^(n-1), 2^(n-1) - 1]
x >>> s            floor(x / 2^s), an arithmetic shift
wrap(x)            x modulo 2^16, in [0, 65535]
=================  =============================================================

Products are formed exactly, then rounded and saturated once, where a step
says so. A saturating accumulator applies sat() after each addition, in the
order given. An event flag records that a sat() changed its argument.

2.1 Input word
--------------

A complex sample is 20 bits with the real part in bits 9:0 and the imaginary
part in bits 19:10. The bin word holds four samples.

==========  ========  =====================================
bits        sample    meaning
==========  ========  =====================================
19:0        X(k)      polarization X, bin k
39:20       X(k2)     polarization X, bin k + N/2
59:40       Y(k)      polarization Y, bin k
79:60       Y(k2)     polarization Y, bin k + N/2
==========  ========  =====================================

Coefficients and phasors are signed 10-bit values with 9 fraction bits.

2.2 Rotator
-----------

With the rotation coefficients c and s of the current window, each of the
four components of the two output samples is

    X'(b).re = sat(rnd(c * X(b).re - s * Y(b).re, 9), 10)
    X'(b).im = sat(rnd(c * X(b).im - s * Y(b).im, 9), 10)
    Y'(b).re = sat(rnd(s * X(b).re + c * Y(b).re, 9), 10)
    Y'(b).im = sat(rnd(s * X(b).im + c * Y(b).im, 9), 10)

for b = k and b = k2. These are the 16 real 10 x 10 products.

2.3 Godard products
-------------------

For samples a and b, the product a * conj(b) has

    re = a.re * b.re + a.im * b.im
    im = a.im * b.re - a.re * b.im

Each part fits 21 bits exactly and is not rounded. The three products of a
pair are Px = X'(k) * conj(X'(k2)), Py = Y'(k) * conj(Y'(k2)) and
Pc = X'(k) * conj(Y'(k2)).

2.4 Bin averages
----------------

Each product has a bin accumulator A(k), 32 bits for each part. For the
first block of a window, A(k) = P(k). For every later block,
A(k) = sat(A(k) + P(k), 32) for each part. The memory word holds the real
part in bits 31:0 and the imaginary part in bits 63:32. A clamp sets the
ACC_SAT event. With 256 blocks of products whose parts stay within 2^19,
the averages stay within 2^27, so no input can set ACC_SAT. The clamp is
kept because the accumulators are specified as saturating.

2.5 Search
----------

After a window completes, the search reads the finished banks. In bin order
k = 0 to 63, starting from zero,

    Sx = sat(Sx + Ax(k), 32)      Sy = sat(Sy + Ay(k), 32)     (each part)

and for each hypothesis h = 0 to 7, with phasor q = phasor(h, k),

    m.re = sat(rnd(Ac(k).re * q.re - Ac(k).im * q.im, 9), 32)
    m.im = sat(rnd(Ac(k).re * q.im + Ac(k).im * q.re, 9), 32)
    T(h) = sat(T(h) + m, 32)      (each part)

Any clamp in these steps sets the SEARCH_SAT event.

2.6 Tone powers and selection
-----------------------------

The power of a complex value v is W(v) = v.re^2 + v.im^2, exact, as a
64-bit unsigned number (the largest is 2^63). The block forms W(T(h)) for
h = 0 to 7, Wx = W(Sx) and Wy = W(Sy). The selected hypothesis h* is the
lowest h whose W(T(h)) is the largest. Its power W* = W(T(h*)) is reported.

2.7 Timing loop
---------------

The loop holds the integrator I (32 bits, saturating), the common phase
theta (16 bits, wrapping), the differential phase D (16 bits, wrapping) and
a one-bit hold flag G. All are zero after a core reset. For each searched
window, with KP, KI, DELTA and the CONTROL bits of that window's set:

    e = sat(Sx.im + Sy.im + T(h*).im, 32)

If TIMING_EN is set:

    I     = sat(I + (e >>> KI), 32)
    u     = sat((e >>> KP) + I, 32)          (with the new I)
    theta = wrap(theta + (u >>> 16))

If DGD_EN is set and G is clear, D = wrap(D + DELTA[h*]) and G is set when
DELTA[h*] is not zero. If DGD_EN is set and G is set, D holds and G is
cleared. If DGD_EN is clear, D holds and G is cleared. The hold flag skips
the D update for the window after a change of D, because that window still
holds bins taken before the new phase words reached the interpolators.

The phase words are then

    phase_x = wrap(theta + D)        phase_y = wrap(theta - D)

and phase_valid is high for one core cycle. A clamp of I or u sets the
LOOP_SAT event. What a clamp of e sets depends on the revision of the block,
which software reads in the REVISION register (interface description,
section 2).

========  ====================================================================
revision  clamp of e
========  ====================================================================
A         sets no event
B         sets LOOP_SAT once for each searched window whose set has TIMING_EN,
          in the same snapshot as a clamp of I of that window
========  ====================================================================

In revision B only the update of that window raises the event. A later
window, a write-one clear of ERRORS and a set that applies TIMING_EN over the
clamped e of an earlier window do not raise it again, and a window that is
not searched or whose set has TIMING_EN clear raises nothing.

D integrates DELTA[h*] rather than adding it as an offset, because the
interpolators remove the measured DGD. The search then sees only the residual
DGD, and an offset would switch the correction off in the following window.

2.8 Polarization loop
---------------------

The loop holds the angle A (16 bits, wrapping), zero after a core reset. For
each searched window whose set has POL_EN:

    step = sat((Wx - Wy) >>> POL_SHIFT, 16)
    A    = wrap(A + step)

Wx - Wy is formed exactly (65 bits). A clamp of step sets LOOP_SAT, even
when the update is later discarded. The update is discarded if an angle load
(5.3) took place after that window completed.

The rotation coefficients of an angle a are taken from a quarter-wave table
of 65 entries,

    S(i) = min(511, floor(512 * sin(2 * pi * i / 256) + 0.5)),  i = 0 to 64

with q = a[15:8], quadrant = q[7:6] and j = q[5:0]:

==========  =============  =============
quadrant    s              c
==========  =============  =============
0           S(j)           S(64 - j)
1           S(64 - j)      -S(j)
2           -S(j)          -S(64 - j)
3           -S(64 - j)     S(j)
==========  =============  =============

The angle 0 gives c = 511 and s = 0.

3 Windows
=========

3.1 Blocks and framing
----------------------

A block is 64 valid pairs, bins 0 to 63, counted from a pair with bin_start.
Gaps in bin_valid are allowed anywhere. A window is WINDOW consecutive good
blocks. A block is complete at its 64th pair, and a window completes at the
64th pair of its last block.

A framing error is one of two cases.

* A pair with bin_start while a block is open (fewer than 64 pairs). The open
  window is discarded, and this pair opens a new window as bin 0 of its
  first block.
* A pair without bin_start while no block is open. The open window, if any,
  is discarded, and the pairs up to the next bin_start are dropped. That
  bin_start opens a new window.

A pair without bin_start after reset, or after a completed window, is
therefore also a framing error. It counts against the following window, and
a long last block is found only at its 65th pair, after its window has been
searched. Each framing error sets the FRAMING event. A discarded window is not
searched, does not count as a completed window, and does not swap banks. The
next window writes its first block over the same bank.

3.2 Window start
----------------

A window start is the pair that opens a window, whether after a completed
window, after a framing error or after reset. At a window start, in this
order:

1. A pending configuration set (6.2) that has been held for at least two core
   cycles becomes the active set, and APPLIED takes the value of WINDOWS.
2. If that set was just applied and has ANGLE_LOAD set or POL_EN clear, the
   polarization angle is loaded (5.3).
3. The rotator takes its coefficients for the whole window (5.2).
4. The window takes its length from the active set's WINDOW.

3.3 Window completion
---------------------

When a window completes, in its last pair's cycle:

1. The banks of each product change roles. The next window writes the other
   bank, and the search reads the finished one.
2. The active set is copied for the window's search and loops. A set applied
   at a later window start does not change this window's results.
3. WINDOWS is incremented.
4. The armed angle takes the value of A (5.3).

If the window's set has ENABLE, the search, the tone selection and both loops
run, and phase_valid rises once. If not, nothing is searched and the loops
hold, but a status snapshot (6.4) is still sent.

3.4 Loop latency
----------------

The loop latency is counted from the core cycle of the last bin pair of a
window at the port to the cycle in which phase_valid is high. The design
gives at most 64 P + 28 cycles (156 at four and five lanes). The last pass
saves a cycle or two where it has fewer live lanes than LANES. The specification's bound is
170 cycles at four lanes plus 64 for each further pass, which leaves
42 - 28 = 14 cycles.

=====================================================  ============
step                                                   core cycles
=====================================================  ============
port register (u_input)                                1
rotator                                                3
Godard products                                        3
last accumulator read of the finished bank             1
search reads, P passes of 64                           64 P
memory read and read register                          2
lane pipeline after the last read                      5
squarings of the last pass, compare                    8
timing loop and phase word adders                      4
output register                                        1
total                                                  64 P + 28
=====================================================  ============

The shortest window is 8 blocks, at least 512 cycles. A search at two lanes
(four passes, 284 cycles) and its loops therefore end before the next window
completes, whatever the gaps.

4 Memories
==========

Each macro has one owner at a time.

===================  =================  =====================  ======================  ==========================
instance             macro              holds                  writer                  reader
===================  =================  =====================  ======================  ==========================
u_accum_x.u_bank0,1  fakeregfile_64x64  Ax(k)                  accumulator, active     accumulator (active),
                                                                                       search (finished)
u_accum_y.u_bank0,1  fakeregfile_64x64  Ay(k)                  as above                as above
u_accum_c.u_bank0,1  fakeregfile_64x64  Ac(k)                  as above                as above
u_search.u_phasor    fakeram7_64x256    phasor(h, k), word k   phasor commit           search
===================  =================  =====================  ======================  ==========================

The register file macros have one read and one write port, with separate
clock pins, both on core_clk. Reads are synchronous, with data after the
edge that samples the address. The first block of a window does not read.
Because each bin is read and written once per block, a read never meets a
write of the same bin within 64 cycles. The accumulator owns the read port of
the active bank, and the search owns the read port of the finished bank from
the cycle after the last accumulator read of that bank.

The phasor memory is single-port. Slot h of word k holds phasor(h, k) in
bits 32h+9:32h (real) and 32h+25:32h+16 (imaginary). Only these 160 bits are
stored, and the other 96 write-data pins are tied low. A search read has
priority over a phasor commit, so a commit waits until the search ends (at
most 8 + 64 P cycles after the window completes). The memories are not reset.
Software loads all 64 phasor words before it sets ENABLE.

Every macro's enables are low while test_mode is high. The phasor memory
also takes no write while the core is in reset, because the first edge
after a scan shift still sees the commit handshake as the shift left it
(run record "Phasor memory write at the end of a scan"). The register files
need no such term, since the first block of each window writes their words
without reading them.

5 Core control
==============

5.1 Active and pending sets
---------------------------

The core holds three copies of the configuration set: the pending set taken
from the crossing, the active set, and the set of the last completed window.
Their fields are those of CONTROL, WINDOW, TIMING_GAIN, POL_GAIN, ANGLE and
DELTA0 to DELTA7. After a core reset all three hold the register reset values
and no set is pending. A new set that arrives while one is pending replaces
it.

5.2 Rotation coefficients
-------------------------

The rotator uses one pair (c, s) for every pair of a window. At each window
start it takes the table values (2.8) of the angle loaded at that start, if
there is one, and else of the armed angle. After a core reset the armed angle
is 0.

5.3 Angle arming and loading
----------------------------

The armed angle takes the value of A when a window completes. An angle load
sets A and the armed angle to the set's ANGLE, and discards the updates of
windows that completed before it. As a result, the update of completed
window n is used from the first window start after completed window n + 1,
and discarded windows do not count. The update of window n is ready at most
8 + 64 P + 24 cycles after its completion, and window n + 1 lasts at least
512 cycles, so this holds whatever the gaps and the pipeline depth.

6 Control interface
===================

6.1 AHB-Lite slave
------------------

The register map and every field are given in the interface description.
Accesses are 32-bit words. A transfer of another size, or to an address not
aligned to a word, gets an ERROR response. ahb_hreadyout, ahb_hresp and
ahb_hrdata come from registers, so no path runs from an input port to an
output port. Reads and most writes take no wait state. The exceptions are
listed in the interface description.

6.2 Configuration set
---------------------

A write to APPLY copies CONTROL, WINDOW, TIMING_GAIN, POL_GAIN, ANGLE and
DELTA0 to DELTA7 into the set register and posts it to the core. The set
register is written only by APPLY and is cleared only by a core reset, so a
later register write or an hclk reset does not change a set in flight. The
core copies the set into its pending copy as soon as the request arrives and
acknowledges it. A second APPLY waits until the first is acknowledged.

6.3 Phasor commit
-----------------

Writes to hypotheses 0 to 6 of the phasor window go into the staging buffer,
slot h. A write to hypothesis 7 of bin k copies the seven staged slots, the
written word and k into the commit register and posts the commit. The commit
register is written only there and is cleared only by a core reset. The core
writes word k of the phasor memory when no search runs, then acknowledges.
A further write to hypothesis 7 waits until that acknowledge. A read of the
phasor window returns the staged slot h.

6.4 Status snapshot
-------------------

The core sends a status snapshot of h*, W*, theta, D, A, WINDOWS, APPLIED and
the events. A snapshot is sent in one core cycle, at whose closing edge the
snapshot register is loaded and the request toggles. The register is held
from the request until the acknowledge.

Each completed window sends one snapshot when its loops finish. Counted as
the loop latency (3.4) from the window's last pair at the port, this is the
cycle in which phase_valid is high, at most 64 P + 28 cycles, or 16 cycles
if the window's set has no ENABLE. From the cycle after the window's
completion until that cycle, no snapshot is sent. Outside that span the core
also sends one in the cycle after an event is raised. A snapshot that falls
due while another is in flight is sent in the cycle after the acknowledge
arrives, with the values current then.

A snapshot therefore reports the window that its WINDOWS counts. h*, W*,
theta and D are that window's loop results, or those of the last searched
window if it was not searched. APPLIED is the value taken at that window's
completion, so a set applied at the following window start does not show. A
is the value current when the snapshot is sent, which after an angle load
(5.3) at the following window start is the loaded angle.

The events move from the core's event copy into the snapshot register in the
cycle of the send, and the copy is cleared in that cycle, except for an event
that arrives in it. An event raised from the cycle of a window's completion
up to the cycle before that window's snapshot waits in the copy and goes with
that snapshot, so it can wait up to the loop latency. Nothing is cleared on
the acknowledge. On hclk the snapshot fields are copied into their registers
together, and the events are ORed into ERRORS, with the latency given in 7.3.

7 Clocks, resets and crossings
==============================

7.1 Clocks
----------

core_clk clocks the data path and the seven macros. hclk clocks the AHB
slave, the register file, the staging buffer and the set and commit
registers. The clocks are asynchronous. Each must run while its domain's
reset is asserted.

7.2 Resets
----------

Each reset port is active low and passes through a two-stage synchronizer of
its own clock (core_rst_n is also synchronized into hclk). The synchronized
reset is applied synchronously. In test_mode the synchronizers are bypassed
to the ports.

Edges are counted at the clock of the port concerned. E0 is the first edge
that samples the reset low, and R0 the first edge that samples it high again.
A reset that changes within an edge's setup window may be sampled either way.

================  ==================================================================
reset             outcome, in cycles of that clock
================  ==================================================================
core_rst_n        The core registers take their reset values at E0 + 2. phase_valid
                  is low from the cycle after E0 + 2. No pair sampled at or after
                  E0 is used. The first pair taken is the one sampled at R0 + 2.
                  A status snapshot in flight at E0 + 2 may arrive on hclk or be
                  lost.
core_rst_n, seen  The crossing registers on hclk are cleared at E0 + 2 of hclk. An
on hclk           APPLY or hypothesis 7 write whose address phase is sampled from
                  E0 + 2 up to R0 + 1 gets ERROR, and STATUS.CORE_RESET is set over
                  the same span. A write that waits for a set or commit in flight
                  ends its wait at the edge after BUSY falls (7.3), which is E0 + 3
                  at the latest, since the crossing is cleared at E0 + 2. If the
                  wait ends at an edge from E0 + 2 up to R0 + 1, the write ends
                  with a two-cycle ERROR and writes nothing. If it ends outside
                  that span, the write ends with OKAY and posts. An APPLY or
                  hypothesis 7 write whose data phase ends with OKAY at or before
                  E0 + 2 has posted its set or commit. The core reset drops such a
                  set if it is still in flight or pending, and such a commit unless
                  the core wrote it to the phasor memory by E0 + 1 of core_clk.
hresetn           The slave, the register file, the staging buffer, the snapshot
                  copies and ERRORS take their reset values at E0 + 2.
                  ahb_hreadyout is high from the cycle after E0 + 2, except while
                  a transfer is held. Set, commit and snapshot transfers in flight
                  complete. An address phase sampled at R0 or R0 + 1 is held in
                  wait states and served from R0 + 2. One sampled while the port
                  is low, which AHB-Lite does not allow, ends with OKAY after at
                  most two wait states and has no effect. The first address phase
                  served without a wait state is the one sampled at R0 + 2. While
                  the slave is in reset, it holds a transfer only if the address
                  phase was sampled at that edge or at the edge before. A held
                  transfer with its address phase at R0 or R0 + 1 is served as if
                  its address phase were sampled at R0 + 2, with its own wait
                  states and response, so one without a wait state ends at R0 + 3.
                  A held state cannot keep itself, whatever the power-up state and
                  however ahb_hready is wired.
================  ==================================================================

The core keeps running with its last applied set while hresetn is asserted.
A core reset clears both sides of every crossing.

The minimum lengths are set by the slowest synchronizer that a reset must
pass, and by the need for both sides of a crossing to be in reset together.

================  ====================================================================
reset             minimum length
================  ====================================================================
core_rst_n        12 core_clk cycles and 4 hclk cycles (10 ns at 400 MHz)
hresetn           3 hclk cycles
================  ====================================================================

The figures of this section hold at both speed grades, with core_clk at
888.889 ps or 800 ps and hclk at 2.5 ns. Each lag is counted on one clock,
and both counts of the core_rst_n row must be met. At 888.889 ps the 12 core
cycles last 10.67 ns and always take in 4 hclk edges. At 800 ps they last
9.6 ns, and 4 hclk cycles are 12.5 core cycles, so the shortest core_rst_n
pulse is 12 or 13 core cycles, depending on the phase of hclk.

7.3 Crossings
-------------

Every crossing uses a request toggle and an acknowledge toggle through
two-stage cdr_sync chains, with its data held from the request until the
acknowledge. The handshake registers of every crossing, on both sides, are
reset by core_rst_n (synchronized into each domain) and never by hresetn. A
reset of hclk alone therefore lets a transfer in flight complete and cannot
make a toggle differ from its partner.

The crossings and their latencies are listed below. A latency is counted in
edges, first of the sending clock up to the edge that toggles the request or
acknowledge, then of the receiving clock from that toggle. The higher figure
of a range applies where the first synchronizer stage resolves late. Because
the clocks are asynchronous, n edges of the receiving clock take more than
n - 1 and at most n of its cycles.

====================  ============  ============================================  ============================
crossing              direction     data                                          latency
====================  ============  ============================================  ============================
configuration set     hclk to core  set register (6.2)                            1 hclk, then 3 to 4 core_clk
set acknowledge       core to hclk  none                                          2 to 3 hclk
phasor commit         hclk to core  commit register, 160 bits and the bin (6.3)   1 hclk, then 2 to 3 core_clk
commit acknowledge    core to hclk  none                                          2 to 3 hclk
status snapshot       core to hclk  snapshot register (6.4)                       3 to 4 hclk
snapshot acknowledge  hclk to core  none                                          2 to 3 core_clk
====================  ============  ============================================  ============================

The set and the commit are counted from the hclk edge that ends the write's
data phase. The set ends at the edge that loads the core's pending copy, where
the core also toggles its acknowledge. The commit ends at the edge after which
the core sees the commit request. The core writes the phasor word at the next
edge, or after the search if one runs (section 4), and toggles its acknowledge
one edge after the write. Both acknowledges are counted from the core's
toggle to the edge at which BUSY falls (APPLY.BUSY, STATUS.APPLY_BUSY or
STATUS.COMMIT_BUSY). A read whose address phase is sampled at the next hclk
edge returns 0, and a write waiting on the crossing ends its wait there. The
snapshot is counted from the edge at which the core sends it (6.4) to the edge
that loads its fields, STATUS.SNAPSHOT and ERRORS. A read sampled at the next
hclk edge returns the new values. The snapshot acknowledge toggles at that
same edge, and the core can send again in the cycle after it sees the
acknowledge.

8 Test and clock gating
=======================

Every functional flop is a scan flop. The chains are stitched by location,
at most about 600 flops each and each in one clock domain, with the
synchronizer flops off the chains. There are 16 chains, on scan_in[15:0] and
scan_out[15:0]. In scan test, test_mode is 1, both clocks run in phase at
100 MHz and the reset synchronizers are bypassed. scan_en is 1 while the
chains shift. The tester lowers it between the last shift edge and the
capture edge and raises it again after capture, so scan_en is timed in the
shift mode from its port to the SE pin of every scan flop and to the test
enable of every clock gate, against the registers of both clocks (hand-off
datasheet, section 3).

Clock gates (cdr_clock_gate, test enable from scan_en) sit on each pipeline
stage's data registers, enabled by that stage's valid, on the search lanes,
on the loops' update registers and on the register file's write decode.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle of width W = 1.6 H. Its northeast corner, 0.2 W
wide and 0.25 H tall, is kept free of cells, pins, wires and straps on every
layer. Utilization counts standard cells over the area left for them, the
core less the keep-out and the macros. The starting utilization is 54%.

The outline follows from the synthesized netlist after the scan swap. The
figures below are from the trial netlist at LANES = 5 (run record
trial_lanes).

=====================================  ===============  =====================================
quantity                               value            derivation
=====================================  ===============  =====================================
standard-cell area A_cell              7,624 um2        49,144 cells after the scan swap
macro area A_macro                     2,961 um2        6 x 8.36 x 28.0 + 33.25 x 46.8
free area A_free                       14,119 um2       A_cell / 0.54
die area A_die                         17,979 um2       (A_free + A_macro) / (1 - 0.05)
height H                               106.0 um         sqrt(A_die / 1.6)
width W                                169.6 um         1.6 H
outline on the placement grid          169.83 x 106.11  rows of 0.27 um, sites of 0.054 um
keep-out                               33.97 x 26.53    0.2 W by 0.25 H
=====================================  ===============  =====================================

The outline is frozen with the RTL (section 11). The frozen netlist has
48,940 cells and 7,612 um2 of cells after the scan swap, which gives the same
outline, 169.830 x 106.110 um (393 rows of 3,145 sites), at 53.8% of the
free area. The flow now takes the outline from its settings instead of
sizing it from the netlist.

9.2 Regions
-----------

The regions follow the data flow from west to east. x and y are fractions of
W and H from the southwest corner.

==================  =========================================  =======================================
region              place                                      contents
==================  =========================================  =======================================
macro band          north edge, x 0.15 to 0.78                 bank pairs X, Y and C, west bank MY and
                                                               east bank R0, the accumulators in each
                                                               pair's channel
phasor macro        east edge under the keep-out, R0           u_search.u_phasor, pins facing west
front end           x 0 to 0.30, y 0.15 to 0.70                input register, rotator, products
lanes               x 0.30 to 0.78, y 0.15 to 0.72             lanes and the phasor read registers
tone and loops      southeast, below the phasor macro          cdr_tone, both loops, output registers
control             south, x 0.25 to 0.60                      AHB slave, register file, crossings
==================  =========================================  =======================================

Macro pins are on M4 on one vertical edge, so only R0, MY, MX and R180 are
used. The macros sit flush with the core edge, and the channels between the
banks of a pair are 18.9 um wide at the trial outline. Pins sit on M4 and M6
on the west and east edges and on M5 and M7 on the south edge. Signals use M1
to M7. The power grid has M1 and M2 rails, joined to M5 straps by via
stacks, straps on M6 and M7 (M7 also carries signals), a denser mesh on M5
to M7 over each macro, and M8 and M9 straps, which carry power only and are
the block's supply pins. Above M5 each layer joins only the next, so no via
stack lands a wide pad on M6 (run record "Power grid layers"). The M7 to M8
cuts are the generated arrays at each crossing (run record "Stock markers of
rule V7.M8.AUX.2").

Core straps stop at each macro's halo. The M5 straps stand in VSS and VDD
pairs 0.192 um apart, and where a halo edge falls between the two straps of
a pair, only one of them is cut, so the rails of the other net in the rows
beside the halo would be fed from one end only. The grid script finds each
such row end and adds a strap of the missing net two pair steps in, which
takes the VSS drop of the rows between the y banks from 12.56 mV to 6.77 mV
at 1.25 GHz (run record "VSS drop at the register files' short rows").

Each region must stay under about 65% after the growth from the clock tree
and repair. At detailed placement of the trial netlist the densities were as
below (report 6_dpl_regions.rpt).

==================  ============  ============  ========
region              free um2      cells um2     density
==================  ============  ============  ========
front end           2,988.6       1,704.4       57.0%
lanes               4,955.6       2,989.8       60.3%
tone and loops      1,075.9       550.6         51.2%
control             950.9         532.5         56.0%
macro band          1,790.0       859.5         48.0%
==================  ============  ============  ========

The control region grows the most after placement, because the AHB pins lie
along its south edge. Their port buffers (87 cells), the hold buffers of the
AHB inputs and of the crossings (259 cells, 19.4 um2) and repair buffers all
land in it. With the placer's uniform target of 66%, the region stood at
63.9% at detailed placement and 68.2% on the final layout of the frozen
netlist, 4.3 points of growth. Global placement therefore caps the region at
58% by a partial placement blockage (maximum density 58/66 of the target),
which is removed before detailed placement. The cap leaves the growth
measured above, plus 2.7 points, under the 65% ceiling. The densities of the
final layout are given below (region reports of the flow and the own layout
check, in the release run on a clean checkout of 25e1c89).

==================  ============  ====================  ==============
region              free um2      detailed placement    final layout
==================  ============  ====================  ==============
front end           2,973.4       58.5%                 61.3%
lanes               4,930.4       61.3%                 63.2%
tone and loops      1,070.4       53.2%                 54.8%
control             946.1         55.5%                 59.5%
macro band          1,774.2       46.7%                 53.1%
==================  ============  ====================  ==============

9.3 Spare cells
---------------

The base layers carry spare cells, so that a later change of function can
be made in metal alone and the base masks of the respin are kept. The
cells are placed by the layout flow after the macros and the taps and
before global placement, as fixed instances, so that the placer, the clock
tree and repair work around them. The RTL and the synthesized netlist have
none of them.

Each group holds 16 LVT cells in two rows: one TIEHIx1 and one TIELOx1, two
NAND2x1, two NOR2x1, one NAND3x1, one NOR3x1, two INVx1, one XOR2x1, one
XNOR2x1, one AOI22x1, one OAI22x1, one BUFx4f and one SDFHx1, the scan flop
of the scan swap. A group is 7.29 um wide and two rows tall (1.97 um2).
Every input is tied to the group's TIEHI or TIELO (NAND and OAI inputs
high, all others low), the flop's clock, data, scan enable and scan input
included, so that a metal-only change can also put the flop on a chain.
Every output is left open. Spares are LVT, so that a spare on a core_clk
path is no slower than the logic around it. They take no part in the scan
chains, and the leakage ECO leaves them as they are, since a Vt swap is a
base-layer change. Instances are named spare_REGION_NN_KIND.

Groups stand on a grid in each region, denser where control logic lives.
Each region is divided into equal cells no larger than the pitch, and a
group is placed at the free pair of rows nearest each cell's centre. The
macro band has one group in the middle of each bank channel. The counts
are as below (stage report 3_spares.rpt, identical in both grades).

==================  ========  ========  ========  ==========
region              pitch     groups    cells     area um2
==================  ========  ========  ========  ==========
control             12 um     10        160       19.7
tone and loops      12 um     12        192       23.6
lanes               25 um     12        192       23.6
front end           25 um     9         144       17.7
macro band          channel   3         48        5.9
total                         46        736       90.5
==================  ========  ========  ========  ==========

The spares count towards each region's density, which must stay under 65%.
Cell counts in this document give function cells and spares apart.

10 Budgets
==========

The timing budgets at the slow corner are given below. The period is 888.9
ps, less 27 ps of setup uncertainty and a 5% derate on data and clock paths,
and 10% on the macros, whose views are typical only.

=====================================  =============================================
budget                                 figure
=====================================  =============================================
logic in one stage, lanes              650 ps or less at the slow corner
logic in one stage, elsewhere          500 ps of LVT logic, scan flop setup included
macro read                             218 ps clock to output, 240 ps with the 10%
                                       derate; a register follows with at most a
                                       2:1 multiplexer
bin input                              400 ps input delay to the input register
phase output                           445 ps output delay from the output register
AHB                                    1.0 ns input and output delay at 2.5 ns
loop latency                           64 P + 28 cycles, against 64 P + 42
=====================================  =============================================

The stages that hold a 10 x 10 multiply in the rotator and the Godard unit
need 540 to 556 ps of LVT logic, and the squarer stages of cdr_tone up to
628 ps, against the 500 ps budget. They meet the period as synthesized, with
a mix of LVT and RVT cells. Placed, and swapped wholly to RVT, these stages
miss the period by about 300 ps, because the slower cells add up along the
multiply and adder paths (run record vt_pool). The RVT floor does not rest on
them. Synthesis already maps 68.5% of the placed cells to RVT, and a retimed
trial swap at placement raises that to 87.2% with no new setup miss.

11 RTL freeze
=============

The RTL is frozen at the commit that last changed rtl/ before the freeze was
declared, de5ea5e, with LANES = 5. The outline of section 9.1 is frozen with
it. From the freeze on, an RTL change needs a reason from a report, a review
or a failing test, and the run record that gives it.

12 Speed grades
===============

The block is built in two speed grades from the same frozen RTL, outline,
pins and keep-out, so that either drops into the same place on the die.
Each grade is a closed layout with a leakage ECO on it, and both are signed
off under the same limits but the ones in the table below.

====================  ==============================  ==============================
item                  capers_cdr (released)           capers_cdr_fast
====================  ==============================  ==============================
core_clk at SS        888.889 ps (1.125 GHz)          800 ps (1.25 GHz)
hclk                  2.5 ns                          2.5 ns
both clocks, shift    10 ns                           10 ns
scan port budget      177.8 ps, a fifth of core_clk   160 ps, a fifth of core_clk
macro power for IR    3 mW and 5 mW                   3.34 mW and 5.56 mW
design description    design.json                     design_fast.json
====================  ==============================  ==============================

The port budgets of section 10 are the neighbours' clock-to-output and wire
delays, which do not shrink with the period, so they stay absolute. The
macro power estimates scale with the clock. The throughput of one bin pair
a cycle and the loop latency in cycles are the same in both grades, and the
figures of sections 3 to 7 hold at both clock ratios (section 7.2).

At 800 ps a stage with balanced clocks has (800 - 27) / 1.05 = 736 ps for
clock to output, logic and setup, against 821 ps at 888.9 ps. The budgets
of section 10 change as below. The lane budget loses the same 85 ps. The
budget elsewhere stays the lane budget over the RVT slowdown of 1.3, so that
a stage that the leakage ECO swaps wholly to RVT still fits in a lane's
budget.

=====================================  =====================  =====================
budget at the slow corner              888.9 ps               800 ps
=====================================  =====================  =====================
clock to output, logic and setup       821 ps                 736 ps
logic in one stage, lanes              650 ps                 565 ps
logic in one stage, elsewhere          500 ps of LVT logic    435 ps of LVT logic
=====================================  =====================  =====================

The squarer stage of cdr_tone exceeds both budgets, as it does at 888.9 ps.
Synthesized for 800 ps and repaired, it holds 669 ps from clock to the
capturing pin in a mix of SLVT, LVT and RVT cells and meets the period with
36 ps to spare (run record "First layout of the 1.25 GHz grade at 800 ps").

13 Compact derivative
=====================

capers_cdr_compact carries the function of the 1.125 GHz grade in about 10%
less area. Its clocks, pins, modes, constraints and limits are those of the
released grade, except the die area, which has a ceiling of 16,150 um2. Its
function is that of revision B. It is built from the patched RTL copy that
make revb writes to build/revb, with LANES = 5, so REVISION reads 1 and no
frozen source changes. Its leakage ECO is capers_cdr_compact_leak.

13.1 Configuration
------------------

The derivative differs from the released grade in the items below. All
other figures are those of the 1.125 GHz column of section 12.

====================  ==============================  ==============================
item                  capers_cdr (released)           capers_cdr_compact
====================  ==============================  ==============================
RTL                   frozen RTL, revision B by a     revision B's patched copy
                      metal-only ECO
leakage ECO           capers_cdr_leak                 capers_cdr_compact_leak
design description    design.json                     design_compact.json
starting utilization  53.8% of the free area          62% of the free area
outline               169.830 x 106.110 um            160.704 x 100.440 um
die area              18,020.7 um2                    16,141.1 um2
keep-out              33.966 x 26.730 um              33.966 x 26.730 um
region density        under 65%                       under 73%
pin places            section 9.2                     section 13.5
spare pitches         section 9.3                     section 13.4
====================  ==============================  ==============================

design_compact.json is written by make revb. It names the settings
flow/compact/settings.tcl, which are read over flow/settings.tcl, and the
stage scripts in flow/compact for the floorplan, the pins and their table,
the clock tree and the macro taps. These take the place of the released
stage scripts for this design only, so the six released configurations
build exactly as before. The leakage ECO keeps no cone at its base Vt,
because revision B is already in the RTL.

13.2 Outline
------------

The outline is derived as in section 9.1, from the revision B netlist after
the scan swap, at 62% of the free area. The keep-out keeps its released
size, because the monitor and its analog routing do not shrink with the
block. It is therefore counted at its own area instead of the 5% allowance
of section 9.1. The figures below are from stage report 2_floorplan.rpt of
the first layout run of capers_cdr_compact.

=====================================  ===============  =====================================
quantity                               value            derivation
=====================================  ===============  =====================================
standard-cell area A_cell              7,609.1 um2      48,893 cells after the scan swap
macro area A_macro                     2,960.6 um2      6 x 8.36 x 28.0 + 33.25 x 46.8
keep-out area A_keep                   907.9 um2        629 sites x 99 rows, 33.966 x 26.730
free area A_free                       12,272.7 um2     A_cell / 0.62
die area A_die                         16,141.2 um2     A_free + A_macro + A_keep
height H                               100.44 um        sqrt(A_die / 1.6), 372 rows
width W                                160.70 um        1.6 H, 2,976 sites
outline on the placement grid          160.704 x        16,141.1 um2
                                       100.440
=====================================  ===============  =====================================

The released keep-out is 629 sites by 99 rows. The 33.97 x 26.53 um of
section 9.1 is 0.2 W by 0.25 H of the released outline before the height is
rounded up to whole rows.

The outline is 89.6% of the released 18,020.7 um2, which saves 1,879.6 um2
(10.4%). The cells take 62.00% of its free area. The macro band keeps x 0.15
to 0.78, so the channels between the banks of a pair narrow from 18.92 um to
17.03 um. A channel that is open to cells must be at least 14 um wide. The
phasor macro stays under the keep-out with its pins facing west, and its
south edge is at y = 26.88 um instead of 32.8 um.

13.3 Regions
------------

The regions keep the shares of the outline given in section 9.2, so they
shrink with it. x and y are fractions of W and H from the southwest corner.
Each region must stay under 73% after the clock tree and repair, with the
spares counted. The table gives each region's free area and density at
detailed placement (stage report 6_dpl_regions.rpt, first layout run) and
on the final layout.

==============  ============  ============  ===========================  ========  ==========  ========
region          x             y             contents                     free um2  detailed    final
                                                                                   placement   layout
==============  ============  ============  ===========================  ========  ==========  ========
front end       0 to 0.30     0.15 to 0.70  input register, rotator,     2,663.3   66.4%       69.4%
                                            products, cdr_tone,
                                            polarization loop
lanes           0.30 to 0.78  0.15 to 0.72  search lanes, timing loop    4,416.2   65.8%       68.2%
                                            and phase words, phasor
                                            read and commit registers
tone and loops  0.78 to 1.00  0 to 0.27     search lanes                 950.8     64.4%       65.8%
control         0.25 to 0.60  0 to 0.15     AHB slave, register file,    847.4     59.6%       63.3%
                                            crossings
macro band      0.15 to 0.78  0.72 to 1.00  bank pairs X, Y and C, the   1,443.0   59.7%       67.3%
                                            accumulators in channels
==============  ============  ============  ===========================  ========  ==========  ========

The contents column gives what the placer put in each region, and the
final densities are those of the own layout check on both compact layouts
(release 1.5 run), spares counted. The regions are boxes for the density
reports and the spare grid, not fences, and keep their released names. In
the released placement and in the compact's, the placer put the registers
of u_tone in the front end and the western lanes, the timing loop west of
the centre, the polarization loop in the southwest, and the lanes of
u_search across the lanes and the tone-and-loops box. Fencing tone and both loops into the southeast
lengthened the wires at detailed placement by 4.3% to 27% over four seeds
and gave no better setup than the unguided placement's own spread over the
seeds, so the table follows the placer (run record "Compact derivative
floorplan", section 3).

13.4 Spare cells
----------------

The derivative carries the 46 spare groups of section 9.3, with the same
count in each region. The tone-and-loops and front-end regions shrink with
the outline, so their pitches shrink too, to keep their counts. The counts
are as below (stage report 3_spares.rpt, first layout run).

==================  ========  ========  ========
region              pitch     groups    cells
==================  ========  ========  ========
control             12 um     10        160
tone and loops      11 um     12        192
lanes               25 um     12        192
front end           24 um     9         144
macro band          channel   3         48
total                         46        736
==================  ========  ========  ========

13.5 Pins
---------

Every signal pin keeps its released edge, layer and order along its edge.
It also keeps its released offset from the southwest corner wherever that
offset lies at least 1.0 um inside the end of its edge, so that the
equalizer and the interpolator routes meet it where they met the released
block. On the east edge the end is the south edge of the phasor macro. A pin
that does not fit moves towards the corner, in its released order, to the
nearest track that leaves at least 1.0 um to the next pin, or its released
distance from that pin where that is less.

237 of the 239 signal pins keep their offsets. The bin pins reach 70.044 um
of the 100.44 um west edge, and the phase pins on the east edge stay below
25.452 um. The two pins below move along the south edge, which ends at
160.704 um.

==============  ========  ==============  ==============
pin             layer     released um     compact um
==============  ========  ==============  ==============
scan_in[15]     M5        161.100         158.652
scan_out[15]    M7        164.752         159.696
==============  ========  ==============  ==============

The place of every pin is given in flow/compact/pin_table.csv. The table is
generated by flow/compact/pin_table.py from the released LEF and the compact
floorplan, and is committed with it. The pin stage stops when the committed
table differs from the one that the generator gives for the floorplan.

13.6 Clock tree and power grid
------------------------------

The clock tree is built as in the released grade, except for the taps and
the places of the seven macro clock buffers. Each macro tap is priced by
three terms:

* the macro's own offset from the mean register arrival,
* the delay that the tap adds to the loads of the tapped net, and
* twice the growth of the worst offset among the port registers below the
  tapped net, reached through buffers and clock gates.

A choice that leaves one of those port registers more than 22 ps from the
mean on the placement estimate is taken only when no other is left. A tap
delays every register below its net, including the macros tapped before it,
so the taps are chosen a second time with all macros tapped. The stage
fails when a core_clk port register ends more than 30 ps from the mean
arrival.

Each macro clock buffer is placed at the VDD and VSS M5 strap pair nearest
its macro's clock pins that crosses its row outside the macro halos. The
buffer then draws its current from that strap stack, not along a rail from
a row end that is fed from one side. Stage report 7_cts_macro_buffers.rpt
gives each buffer's distance to the nearest VDD and VSS strap. In the first
layout run every buffer lies within 0.81 um of a VDD strap and 1.0 um of a
VSS strap. The clock-path slew limit of 80 ps holds at every corner and
mode, as for the released grade.

The power grid keeps the layers, pitches and split-halo straps of section
9.2. The static drop must stay under 3% on each rail.

13.7 Footprint targets
----------------------

The derivative is held to the targets below, in place of the released
outline.

=====================  ===================================  =======================
target                 value                                checked by
=====================  ===================================  =======================
outline                derived from the netlist as in       footprint check
                       section 13.2
die area               16,150 um2 or less                   footprint check,
                                                            sign-off limits
keep-out               at least 33.966 x 26.730 um, and at  footprint check
                       least 0.2 W by 0.25 H (32.141 x
                       25.110 um)
pin names, edges,      those of the released LEF            footprint check
layers and order
pin offsets            those of the pin table, to the nm    footprint check
region density         under 73% after the tree and         layout check
                       repair, spares counted
=====================  ===================================  =======================

The footprint check (scripts/footprint_check.py) derives the outline again
from the synthesized netlist and the cell and macro LEFs, so it never
compares the derivative with a view written from itself. It runs on both
compact layouts in make signoff and on the placed design in CI. The layout
check of the released grade runs on both layouts with the compact's targets.

14 Low-power derivative
=======================

capers_cdr_lp is the compact derivative with a clock gate in front of every
macro clock pin. Each gate is enabled by the enable of the port that it
clocks, so a macro sees a clock edge only in a cycle in which it is read or
written. Its function, clocks, pins, modes, constraints and limits are those
of the compact derivative, and it has a power goal of at most 64 mW on the
workload at the typical corner. It is built from the copy that make lp
writes to build/lp, which is revision B's patched copy with the macro clock
gating patch (eco/lp/rtl.patch) applied, with LANES = 5. REVISION still
reads 1, and no frozen source and no file of revision B's copy changes. Its
leakage ECO is capers_cdr_lp_leak.

14.1 Configuration
------------------

The derivative differs from the compact derivative in the items below. All
other figures are those of section 13.

====================  ==============================  ==============================
item                  capers_cdr_compact              capers_cdr_lp
====================  ==============================  ==============================
RTL                   revision B's patched copy       that copy with the macro clock
                                                      gating patch
leakage ECO           capers_cdr_compact_leak         capers_cdr_lp_leak
design description    design_compact.json, written    design_lp.json, written by
                      by make revb                    make lp
macro clock gates     none                            13 (section 14.2)
tree stage            flow/compact                    flow/lp (section 14.6)
workload power, TT    77.61 mW (leakage ECO,          64 mW or less on both layouts
                      release 1.5)
====================  ==============================  ==============================

design_lp.json names the compact's settings. The tree stage of flow/lp
takes the place of the compact's for this design only, and every other
stage script is the one that the compact uses, so the eight released
configurations build exactly as before.

14.2 Macro clock gates
----------------------

Inside cdr_bank, the register file's rclk and wclk each get a
cdr_clock_gate, enabled by read_active and write_active. These are the read
and the write enable after the test_mode mask of section 4, the same
signals that drive ren_in and wen_in. Inside cdr_phasor_ram, the phasor
memory's clk gets one gate, enabled by chip_enable, the signal that drives
ce_in. The 13 gates are listed below.

=========================  =====  ===============================  ============
macro instance             pin    gate instance                    enable
=========================  =====  ===============================  ============
u_accum_x.u_bank0.u_macro  rclk   u_accum_x.u_bank0.u_gate_rclk    read_active
u_accum_x.u_bank0.u_macro  wclk   u_accum_x.u_bank0.u_gate_wclk    write_active
u_accum_x.u_bank1.u_macro  rclk   u_accum_x.u_bank1.u_gate_rclk    read_active
u_accum_x.u_bank1.u_macro  wclk   u_accum_x.u_bank1.u_gate_wclk    write_active
u_accum_y.u_bank0.u_macro  rclk   u_accum_y.u_bank0.u_gate_rclk    read_active
u_accum_y.u_bank0.u_macro  wclk   u_accum_y.u_bank0.u_gate_wclk    write_active
u_accum_y.u_bank1.u_macro  rclk   u_accum_y.u_bank1.u_gate_rclk    read_active
u_accum_y.u_bank1.u_macro  wclk   u_accum_y.u_bank1.u_gate_wclk    write_active
u_accum_c.u_bank0.u_macro  rclk   u_accum_c.u_bank0.u_gate_rclk    read_active
u_accum_c.u_bank0.u_macro  wclk   u_accum_c.u_bank0.u_gate_wclk    write_active
u_accum_c.u_bank1.u_macro  rclk   u_accum_c.u_bank1.u_gate_rclk    read_active
u_accum_c.u_bank1.u_macro  wclk   u_accum_c.u_bank1.u_gate_wclk    write_active
u_search.u_phasor.u_macro  clk    u_search.u_phasor.u_gate_clk     chip_enable
=========================  =====  ===============================  ============

Each enable is the term below, ANDed with the inverse of test_mode inside
the wrapper.

=============  ==================================================================
enable         source
=============  ==================================================================
read_active    the bank-role multiplexer of cdr_accum, which selects the
               accumulator's registered read enable for the active bank and the
               search's read enable for the finished one
write_active   the accumulator's registered write enable of that bank
chip_enable    issue | commit_write of cdr_search
=============  ==================================================================

The gate latches its enable while the clock is low, so a macro gets a clock
pulse exactly in the cycles in which it samples its enable high, with the
same address and data as in revision B. It loses only the edges at which it
does nothing. Between reads the read data holds, as the project's macro
models already hold it on a disabled edge, so no reader sees a change.

14.3 Test mode
--------------

Every gate takes scan_en as its test enable, passed down from cdr_accum and
cdr_search to the wrappers, as for the other clock gates of section 8. The
macro enables are low throughout test_mode (section 4), which gives the
behaviour below.

=======  =======  =========  ===========================================================
state    scan_en  test_mode  macros
=======  =======  =========  ===========================================================
shift    1        1          Every gate passes core_clk. The macros see every edge with
                             every enable low, so they neither read nor write.
capture  0        1          Every gate is closed, because every enable is low. The
                             macros see no edge.
=======  =======  =========  ===========================================================

In both states the macros hold their contents and read data, as in the
compact derivative. Both states lie in the one shift mode of the
constraints, in which scan_en is not held, so its paths to these gates' test
enables are timed against core_clk, as are its paths to the other gates and
the scan flops (section 8).

14.4 Power
----------

The kit's Liberty views of fakeregfile_64x64 and fakeram7_64x256 give each
clock pin (rclk, wclk and clk) an internal energy of 1.345 pJ on every
rising and every falling edge, with no condition on the enables. In the
compact every pin is clocked in every cycle, so each costs 2 x 1.345 pJ per
cycle, which is 3.03 mW at the bench's 888 ps period and 39.38 mW for the 13
pins. A gated pin costs this only in the cycles in which its port is used.

The bench's workload (Capers-CDR test plan, case workload) streams
back-to-back windows of 8 blocks, 512 cycles each, and the power check
measures only that stream. Every phasor word is loaded before it, so no
commit falls in the stream. Each block writes every bin once, and every
block but the first reads every bin once (sections 2.4 and 4), so the active
bank's write port works in all 512 cycles and its read port in 448, idle
only in the first block. No finished bank is written. At LANES = 5 the
search makes two passes of 64 cycles, so it reads the finished C bank for
128 cycles, the finished X and Y banks for the 64 cycles of the first pass,
and the phasor memory for 128 cycles. The pin-cycles of one window are
counted below.

=================================  ====  ==============  ==========  ============
clock pin                          pins  cycles of 512   pin-cycles  pins' worth
=================================  ====  ==============  ==========  ============
wclk, active bank                  3     512             1,536       3.000
rclk, active bank                  3     448             1,344       2.625
rclk, finished X and Y banks       2     64              128         0.250
rclk, finished C bank              1     128             128         0.250
wclk, finished banks               3     0               0           0
clk, phasor memory                 1     128             128         0.250
total                              13                    3,264       6.375
=================================  ====  ==============  ==========  ============

The gates therefore remove 6.625 pins' worth of edges, 20.07 mW. The
estimate below takes the compact's leakage ECO as the base and changes only
the macro clock pins. The fixed SRAM estimate is the power that the
sign-off's power check adds to each macro (3 mW for each register file and
5 mW for the phasor memory), which stays as the requirements give it. The
remainder is found by difference.

=============================================  ====================  ====================
item                                           capers_cdr_compact    capers_cdr_lp
                                               leakage ECO           estimate
=============================================  ====================  ====================
macro clock pins                               39.38 mW              19.31 mW
fixed SRAM estimate                            23.00 mW              23.00 mW
macro data pins, logic, clock tree, leakage    15.23 mW              15.23 mW
total                                          77.61 mW              57.54 mW
=============================================  ====================  ====================

The result is an estimate, because the macro views are abstract and
typical only. It leaves out the gates' own power, under 0.1 mW for the 13,
and the saving in each macro clock buffer behind a closed gate. The goal of
64 mW leaves about 6.5 mW for the error of the estimate.

For a window of W blocks the active banks work in 64 W write and 64 (W - 1)
read cycles each, and the search still takes 128 cycles, so the working
pins are 6 + 3 / W and the estimate is 77.61 - (7 - 3 / W) x 3.03 mW. The
table gives the estimate over the range of WINDOW. It holds the rest of the
power at its value for 8 blocks, so it is slightly high for long windows, in
which the search, tone selection and loops run less often.

======  ============  ==================  ==================  ==========
WINDOW  working pins  macro clock pins    saving              estimate
======  ============  ==================  ==================  ==========
8       6.375         19.31 mW            20.07 mW            57.54 mW
16      6.188         18.74 mW            20.64 mW            56.97 mW
32      6.094         18.46 mW            20.92 mW            56.69 mW
64      6.047         18.32 mW            21.06 mW            56.55 mW
128     6.023         18.25 mW            21.13 mW            56.48 mW
256     6.012         18.21 mW            21.17 mW            56.44 mW
======  ============  ==================  ==================  ==========

Gaps in bin_valid idle the active banks' ports too, so input with gaps
saves more than the table gives.

14.5 Enable timing
------------------

Each gate samples its enable against its own clock pin, which leads the
macro clock pin by the delay of the gate and of the buffer behind it, about
70 to 80 ps at SS. The gate's setup is 55 to 75 ps over the usual slews,
against 50 ps at the macro's enable pins. Because the macro pin is tapped
near the mean register arrival, an enable path has about 90 ps less than
the same signal's path to ren_in in the compact, as below.

==================================================  ==============  ==============
item at SS                                          to ren_in,      to a gate
                                                    compact         enable
==================================================  ==============  ==============
clock to output, logic and setup (section 12)       821 ps          821 ps
lead of the capturing clock pin                     0 ps            70 to 80 ps
setup                                               55 ps           55 to 75 ps
clock to output, logic and wire                     766 ps          666 to 696 ps
==================================================  ==============  ==============

The macro's 50 ps setup is counted with the 10% derate of section 10. The
accumulators' read enables leave registers and pass only the bank-role
multiplexer and the test_mode mask, and their write enables leave registers
directly. These paths stay inside each pair's channel. The search's enables
are combinational. read_enable_c is issue, which is close_start & ENABLE or
busy, read_enable_xy adds the first pass, and the phasor memory's enable
adds the commit term. They run from u_accum_c's close register through
u_search to the banks' gates up to about 90 um away in the macro band, and
to the phasor memory's gate.

Every enable path is budgeted at the trial placement against its gate's
clock pin, with the clocks still ideal, so 80 ps is taken off each slack
for the gate's lead. The table gives the worst path of each kind at SS
(make lp_enable_paths on the trial placement of commit 2d85a2e).

=====================================  ================  ==============  ===========
enable                                 at the gate       at the macro    less lead
=====================================  ================  ==============  ===========
phasor memory clk (search and commit)  368.0 ps          379.9 ps        288.0 ps
C bank rclk (search)                   439.2 ps          449.9 ps        359.2 ps
X and Y bank rclk (search)             454.4 ps          462.6 ps        374.4 ps
bank wclk (accumulator)                647.9 ps          673.2 ps        567.9 ps
=====================================  ================  ==============  ===========

No path is short, so the search's enables stay combinational. Had one been
short, the search's read enables would have been registered in cdr_search,
computed one cycle ahead from the same terms, and the access check of
section 14.7 would have had to show the accesses unchanged. The sign-off's
clock-gating checks time the built tree.

14.6 Layout
-----------

The derivative takes the outline, keep-out, pins and pin table, regions,
spare grid, macro placement and power grid of the compact from the compact's
own stage files (sections 13.2 to 13.6). Its LEF therefore equals the
compact's committed LEF (handoff/capers_cdr_compact/capers_cdr.lef) except
for its header.

The tree stage is its own. The compact's tree stage takes every macro clock
pin off its net and hangs it on a new buffer at a register-tree tap, which
would leave the gates driving nothing, the macros ungated and the netlist
unequal to the RTL. The derivative's stage finds by query each gate whose
output reaches a macro clock pin and keeps the chain of gate, buffer and
pin. Each buffer is named by the macro pin that it drives, so that the two
buffers of a register file are told apart. The gate is placed beside its
buffer at the strap stack of section 13.6, and the register tree is tapped
at the gate's clock pin. The taps are priced as in section 13.6, with the
delay of the gate and the buffer counted in the macro's arrival.

The gate cannot drive the macro pin itself. cdr_clock_gate is a dont_touch
ICGx1, which gives about 357 ps of rise slew and 179 ps of delay into a macro
clock pin's 25 fF at SS, against the clock-path slew limit of 80 ps. Each
gate therefore drives the compact's sized macro clock buffer for its pin,
and the buffer drives the pin.

The tree stage places each buffer at the nearest strap pair that crosses a
row within 8 um of its pin, rather than only the pin's own row, which may
lie inside a macro halo. The compact searched the phasor memory's own row,
where the straps stop short of the pin, and left its buffer 13.5 um from the
pins (run record "Compact derivative floorplan", section 4). Searched this
way, a strap pair crosses the row below the macro band beside the phasor
memory's pin edge, so the grid needs no added pair and the buffer stands
within about 5 um of its pin.

Every macro clock pin must arrive within the tree's skew target of 25 ps
from the mean register arrival at SS, and the stage fails beyond it. A gate
adds its own delay and the buffer's to the macro's arrival, so a gate far
from every leaf that arrives early enough is clocked by a feed buffer of its
own, tapped one level higher in the tree. The chain is then feed buffer,
gate, buffer and pin. The stage adds one only where a gate's pin misses the
target without it.

14.7 Targets
------------

The derivative is held to the targets of section 13.7 and to those below,
on both of its layouts.

=====================  =========================================  =======================
target                 value                                      checked by
=====================  =========================================  =======================
workload power, TT     64 mW or less                              sign-off power check
macro accesses         port, address and data in every cycle      access check
                       equal to revision B's, on the workload
                       and the bench's other runs
macro clock edges      each macro clock pin toggles only in the   access check
                       cycles of its own port's accesses, and in
                       shift, where every gate passes the clock
gate chains            every macro clock pin reached from its     layout check
                       own gate through buffers alone
clock-path slew        80 ps or less at every macro clock pin     clock-slew check,
                       and at the gate and buffer before it, in   sign-off slew check
                       every corner and mode
enable timing          setup at SS and hold at FF at every gate   sign-off timing
LEF                    the compact's, except its header           LEF comparison
=====================  =========================================  =======================

The access check compares the macro accesses of the derivative's RTL
simulation with those of revision B's, cycle by cycle for every macro. It
must be seen to fail on a gate enable delayed by one cycle and on one
forced high. The locked testbench must pass on the derivative's RTL and
netlists unchanged. The document Capers-CDR hand-off views gives the
measured power split into the macro clock pins, the fixed SRAM estimate,
logic and clock tree, and leakage, beside the compact's.
