.. ============================================================================
.. interface.rst : Capers-CDR ports and registers
.. ============================================================================

===========================
Capers-CDR interface
===========================

1 Ports
=======

The block has the ports below. Inputs are sampled, and outputs driven, at
the rising edge of the clock named. Pins sit on M4 and M6 on the west and
east edges and on M5 and M7 on the south edge.

===============  ====  =====  ========  ==========  ================================================
port             dir   width  clock     edge        function
===============  ====  =====  ========  ==========  ================================================
core_clk         in    1      .         south       core clock, 1.125 GHz
core_rst_n       in    1      core_clk  west        core reset, active low
bin_valid        in    1      core_clk  west        a bin pair this cycle
bin_start        in    1      core_clk  west        the pair is bin 0 of a block
bin_data         in    80     core_clk  west        four complex samples, 10-bit parts
phase_valid      out   1      core_clk  east        new phase words, one cycle
phase_x          out   16     core_clk  east        X interpolator phase word
phase_y          out   16     core_clk  east        Y interpolator phase word
hclk             in    1      .         south       AHB clock, 400 MHz
hresetn          in    1      hclk      south       AHB reset, active low
ahb_hsel         in    1      hclk      south       slave select
ahb_haddr        in    12     hclk      south       byte address
ahb_htrans       in    2      hclk      south       transfer type (bit 1 set: a transfer)
ahb_hwrite       in    1      hclk      south       write
ahb_hsize        in    3      hclk      south       size (2: word)
ahb_hwdata       in    32     hclk      south       write data, in the data phase
ahb_hready       in    1      hclk      south       previous transfer complete
ahb_hreadyout    out   1      hclk      south       this slave's ready
ahb_hresp        out   1      hclk      south       1: ERROR
ahb_hrdata       out   32     hclk      south       read data
test_mode        in    1      .         south       test mode, 0 in operation
scan_en          in    1      .         south       scan shift enable, 0 in operation
scan_in          in    16     .         south       scan chain inputs
scan_out         out   16     .         south       scan chain outputs
===============  ====  =====  ========  ==========  ================================================

phase_x and phase_y change only in the cycle in which phase_valid is high,
and otherwise hold their last value (0 after a core reset).

2 Register map
==============

The registers lie at byte addresses 0x000 to 0x0FF and the phasor window at
0x800 to 0xFFF. A read of an address in 0x000 to 0x7FF that holds no register
returns 0, and a write there is ignored, both with an OKAY response. Fields
not listed read 0 and ignore writes.

=======  =============  ======  ===========  ===============================================
offset   name           access  reset        content
=======  =============  ======  ===========  ===============================================
0x000    ID             RO      see fields   block code, passes and lanes
0x004    CONTROL        RW      0x00000000   loop enables
0x008    WINDOW         RW      0x00000040   window length in blocks, 8 to 256
0x00C    TIMING_GAIN    RW      0x00000000   timing loop shifts
0x010    POL_GAIN       RW      0x00000000   polarization loop shift
0x014    ANGLE          RW      0x00000000   angle to load
0x018    APPLY          RW      0x00000000   write: post the configuration set
0x020    DELTA0         RW      0x00000000   differential phase step of hypothesis 0
...      ...            ...     ...          ...
0x03C    DELTA7         RW      0x00000000   differential phase step of hypothesis 7
0x040    STATUS         RO      0x00000000   handshake and reset state
0x044    ERRORS         RW1C    0x00000000   sticky events
0x048    PHASE          RO      0x00000000   snapshot: theta and D
0x04C    WINDOWS        RO      0x00000000   snapshot: completed windows
0x050    TONE           RO      0x00000000   snapshot: h*
0x054    TONE_POWER_LO  RO      0x00000000   snapshot: W*, bits 31:0
0x058    TONE_POWER_HI  RO      0x00000000   snapshot: W*, bits 63:32
0x05C    POL_ANGLE      RO      0x00000000   snapshot: angle A
0x060    APPLIED        RO      0x00000000   snapshot: WINDOWS at the last set's application
0x064    REVISION       RO      0x00000001   metal revision, revision B (revision A reads 0)
=======  =============  ======  ===========  ===============================================

DELTAh lies at 0x020 + 4h. Registers from CONTROL to DELTA7 form the
configuration set, which reaches the core only through APPLY.

2.1 Fields
----------

The fields of each register are listed below.

=============  =======  ===========  ===============================================================
register       bits     field        meaning
=============  =======  ===========  ===============================================================
ID             7:0      LANES        number of search lanes
ID             15:8     PASSES       search passes P
ID             31:16    CODE         0xCD01
CONTROL        0        ENABLE       search and both loops run for windows of this set
CONTROL        1        TIMING_EN    the timing loop updates I and theta
CONTROL        2        POL_EN       the polarization loop updates A
CONTROL        3        ANGLE_LOAD   the set loads ANGLE into A when applied
CONTROL        4        DGD_EN       D integrates DELTA[h*]
WINDOW         8:0      WINDOW       blocks per window, 8 to 256
TIMING_GAIN    4:0      KP           proportional shift, 0 to 31
TIMING_GAIN    12:8     KI           integral shift, 0 to 31
POL_GAIN       5:0      POL_SHIFT    polarization step shift, 0 to 63
ANGLE          15:0     ANGLE        angle, 2^16 to a turn
APPLY          0        BUSY         read: a set is in flight
DELTAh         15:0     DELTA        step of D for hypothesis h, 2^16 to a turn
STATUS         0        CORE_RESET   the core is in reset, as seen on hclk
STATUS         1        APPLY_BUSY   a configuration set is in flight
STATUS         2        COMMIT_BUSY  a phasor commit is in flight
STATUS         3        SNAPSHOT     a snapshot has arrived since hresetn
ERRORS         0        FRAMING      a framing error (specification 3.1), set by every pair of
                                     either case, each dropped pair included
ERRORS         1        ACC_SAT      a bin accumulator saturated
ERRORS         2        SEARCH_SAT   a search product or sum saturated
ERRORS         3        LOOP_SAT     I, u or the polarization step saturated, or e in revision B
PHASE          15:0     THETA        common phase theta
PHASE          31:16    D            differential phase D
WINDOWS        31:0     WINDOWS      completed windows since the core reset, wrapping
TONE           2:0      HSTAR        selected hypothesis h*
TONE_POWER_LO  31:0     POWER        W*, bits 31:0
TONE_POWER_HI  31:0     POWER        W*, bits 63:32
POL_ANGLE      15:0     ANGLE        polarization angle A
APPLIED        31:0     APPLIED      WINDOWS when the last set was applied
REVISION       3:0      METAL        1 in revision B (revision A has no register here and reads 0)
=============  =======  ===========  ===============================================================

2.2 Phasor window
-----------------

The word at 0x800 + 32k + 4h holds phasor(h, k) for bin k (0 to 63) and
hypothesis h (0 to 7), with the real part in bits 9:0 and the imaginary part
in bits 25:16. Other bits are ignored on write and read 0. A write to
h = 0 to 6 goes into staging slot h, whatever k. A write to h = 7 commits
bin k (specification section 6.3). A read returns staging slot h, whatever
k, and slot 7 reads the last word written to h = 7. Slot 7 is a staging slot
like slots 0 to 6. hresetn clears it, a core reset keeps it, and a write that
ends with ERROR changes no slot.

3 Responses and wait states
===========================

Every transfer ends with OKAY, without a wait state, except in the cases
below. An ERROR takes two cycles, as AHB-Lite requires. In every cycle without
a data phase of this slave, apart from the held transfers of specification
7.2, ahb_hreadyout is high and ahb_hresp low.

==============================================  ==================================================
transfer                                        response
==============================================  ==================================================
size other than word, or address not aligned    ERROR, nothing written
write to WINDOW                                 one wait state, in which the whole word is
                                                checked; a value outside 8 to 256 gets ERROR
                                                and is not written
write to APPLY while a set is in flight         wait states until the acknowledge arrives or a
                                                core reset clears the crossing, then as below
write to APPLY                                  ERROR, nothing written, if the core is in reset
                                                (specification 7.2) when the address phase is
                                                sampled or when the wait ends, else OKAY
write to h = 7 while a commit is in flight      wait states until the acknowledge arrives or a
                                                core reset clears the crossing, then as below
write to h = 7                                  ERROR, nothing written, if the core is in reset
                                                when the address phase is sampled or when the
                                                wait ends, else OKAY
address phase at R0 or R0 + 1 of hresetn        wait states until the slave leaves reset
                                                (specification 7.2)
==============================================  ==================================================

4 Requests that meet
====================

The outcome where two requests meet on one address or resource is given
below. Where the order is free, the table says so.

==================================================  ============================================================
requests                                            outcome
==================================================  ============================================================
phasor commit and a search                          The search has priority. The commit is written after the
                                                    search ends, and a search uses the words committed before it
                                                    started. The search starts 9 core cycles after the window's
                                                    last pair at the port, counted as the loop latency
                                                    (specification 3.4), and uses every word that the core wrote
                                                    in an earlier cycle. Where the commit reaches the core within
                                                    the crossing's latency (specification 7.3) of that start,
                                                    the order is free.
configuration set and a window start                A set held in the core's pending copy for two core cycles
                                                    applies at that window start, else at the next one. Where
                                                    the set reaches the core within the crossing's latency
                                                    (specification 7.3) of a window start, the order is free.
two APPLY writes                                    The second waits for the first's acknowledge. If both reach
                                                    the core before a window start, the second applies.
register write and a set in flight                  The register changes. The set in flight does not.
staging write and a commit in flight                The staging slot changes. The commit in flight does not.
ANGLE write and the polarization loop               None. ANGLE reaches the loop only through an applied set with
                                                    ANGLE_LOAD set or POL_EN clear.
ERRORS clear and an arriving event, same cycle      The event wins, and the bit stays set.
register read and an arriving snapshot, same cycle  The read returns the value before the snapshot.
snapshot fields read in two transfers               A snapshot can arrive between the reads, so the order is
                                                    free. Every snapshot reports the window that its WINDOWS
                                                    counts (specification 6.4). Software that needs W* whole
                                                    reads WINDOWS before and after, and where both reads agree,
                                                    the two halves belong to that window.
core event and snapshot request, same cycle         The event stays in the core's copy for the next snapshot.
core event and a window's loops                     An event raised from the window's completion up to its
                                                    snapshot goes with that snapshot, so ERRORS can show it up
                                                    to the loop latency later. Any other event is sent in the
                                                    next cycle, or after the acknowledge of a snapshot in flight
                                                    (specification 6.4 and 7.3).
hresetn and a set, commit or snapshot in flight     The transfer completes. A snapshot arriving while the slave
                                                    is in reset is acknowledged and its fields and events are
                                                    lost.
core_rst_n and a set or commit in flight            The set is dropped, and so is the commit unless the core
                                                    has written its word to the phasor memory. Both handshakes
                                                    are cleared (specification 7.2).
core_rst_n and a snapshot in flight                 The order is free. The snapshot, with its events, may
                                                    arrive on hclk or be lost.
core_rst_n and a STATUS read                        The core clears its acknowledges about two hclk cycles before
                                                    the hclk side resets, so a read at E0 + 2 of hclk can show
                                                    APPLY_BUSY or COMMIT_BUSY together with CORE_RESET.
core_rst_n and an AHB transfer                      See the reset table of the specification, section 7.2.
hresetn and an AHB transfer                         A transfer in its data phase at E0 + 2 is cut off. See 7.2.
bin pair and core reset                             Pairs sampled at or after E0 are not used.
==================================================  ============================================================
