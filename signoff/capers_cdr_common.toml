# ============================================================================
# capers_cdr_common.toml : ports, macros and checks of every layout
# ============================================================================
# Included by the base and leakage ECO configurations of both speed grades.
# What differs by grade (design description, modes, scan port budgets and
# hand-off views) is in the grade's own file.

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The scan ports take a fifth of the period of their chain's clock in each
# mode, which the grade's file gives for the functional mode. In shift the
# functional ports keep their functional budgets.

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name     = "bin_*"
modes    = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "phase_*"
modes     = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's models are unusable (the register file's has other ports and the
# 64x256 one is a stub), so both macros run on the project's own models.

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after placement, and scan_in and scan_out are only tied off in the RTL"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike, so only bit 1 of htrans is read"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "cdr_accum"
text   = ["result_re = clamp_re ?", "result_im = clamp_im ?"]
reason = "each part of a Godard product stays within 2^19, so 256 blocks keep a bin average within 2^27 and no input reaches the 32-bit clamp, which stays because the averages are specified as saturating"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers, so in shift the reset ports
# drive the synchronous resets directly.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers to the ports, and the tester holds both resets steady while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the core reset port is asynchronous and enters a two-stage synchronizer on core_clk and one on hclk"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
modes  = ["func"]
reason = "the bus reset port is asynchronous and enters a two-stage synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.set_request_q", "u_cdc.commit_request_q", "u_cdc.snap_ack_q"]
to     = ["u_cdc.u_sync_*"]
reason = "request and acknowledge toggles from hclk, each through a two-stage cdr_sync on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.set_ack_q", "u_cdc.commit_ack_q", "u_cdc.snap_request_q"]
to     = ["u_cdc.u_sync_*"]
reason = "request and acknowledge toggles from core_clk, each through a two-stage cdr_sync on hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.set_q*"]
reason = "configuration set, held on hclk from the request toggle until the acknowledge and sampled by the core once the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.commit_q*"]
reason = "phasor commit register, held on hclk from the request toggle until the acknowledge and written to the phasor memory once the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.snap_q*"]
reason = "status snapshot, held on core_clk from the request toggle until the acknowledge and copied on hclk once the request has passed its synchronizer"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload run streams windows back to back between these two figures,
# so power is that of sustained operation, without the phasor load before it.
[power]
from_ns = "stream_start_ns"
to_ns   = "stream_end_ns"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# A core that leaves reset one cycle early or late must fail the bench.
[[fault]]
patch = "tests/faults/core_reset_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/core_reset_late.patch"
fails = "bench"

# A minimum core reset released one core cycle early or late by the bench
# must fail the bench's own check of the release, at either grade's period.
[[fault]]
patch = "tests/faults/release_min_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_min_late.patch"
fails = "bench"

# A snapshot sent between a window's completion and the end of its loops must
# fail the framing case, which reads the snapshot in that interval.
[[fault]]
patch = "tests/faults/snapshot_during_loops.patch"
fails = "bench"
