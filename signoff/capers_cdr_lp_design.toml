# ============================================================================
# capers_cdr_lp_design.toml : the low-power derivative's design and checks
# ============================================================================
# Included by the low-power derivative's base and leakage ECO configurations.
# The derivative builds the copy that make lp writes into build/lp, revision
# B's patched copy with the macro clock gating patch of eco/lp, with the
# derivative's own design description. The grade and
# common files cannot be included, because the grade file names revision A's
# design description and the common file's faults plant their patches into
# the frozen sources, which this design does not read. Their keys are
# restated here, as for revision B.

design = "build/lp/design_lp.json"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The committed LEF and timing models are those of the leakage ECO, the
# block as handed off, and make signoff builds them before either run.
[[rebuilt]]
committed = "handoff/capers_cdr_lp/capers_cdr.lef"
built     = "build/handoff/capers_cdr_lp/capers_cdr.lef"

[[rebuilt]]
committed = "handoff/capers_cdr_lp/capers_cdr_??.lib"
built     = "build/handoff/capers_cdr_lp/capers_cdr_??.lib"

[[rebuilt]]
committed = "handoff/capers_cdr_lp/capers_cdr_shift_*.lib"
built     = "build/handoff/capers_cdr_lp/capers_cdr_shift_*.lib"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The functional constraints take the core_clk period from CORE_CLK_PERIOD_PS.

[[mode]]
name = "func"
sdc  = ["constraints/capers_cdr_func.sdc"]
vars = { CORE_CLK_PERIOD_PS = "888.889" }

[[mode]]
name = "shift"
sdc  = ["constraints/capers_cdr_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The scan ports take a fifth of the period of their chain's clock in each
# mode. In shift the functional ports keep their functional budgets.

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1777]
output_ns = [0.0, 0.1777]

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
# Revision A's faults, planted in the frozen sources and carried into the
# copies by make revb and make lp. A core that leaves reset one cycle early or late, or a
# minimum core reset released one core cycle early or late by the bench,
# must fail the patched bench too, and so must a snapshot sent during a
# window's loops.
[[fault]]
patch = "tests/faults/core_reset_early.patch"
build = "make revb lp"
fails = "bench"

[[fault]]
patch = "tests/faults/core_reset_late.patch"
build = "make revb lp"
fails = "bench"

[[fault]]
patch = "tests/faults/release_min_early.patch"
build = "make revb lp"
fails = "bench"

[[fault]]
patch = "tests/faults/release_min_late.patch"
build = "make revb lp"
fails = "bench"

[[fault]]
patch = "tests/faults/snapshot_during_loops.patch"
build = "make revb lp"
fails = "bench"

# Each point of revision B reverted in the copy, and the clamp of e without
# its stage valid, must fail the patched bench. The copies of a project this
# large leave out built files of over 1 MB unless a fault needs them, and
# wrap_sat.stim is one. The patched bench reads revision B's cases from
# build/revb, which make lp copies unchanged.
[[fault]]
patch = "eco/lp/faults/revision_read_zero.patch"
needs = ["build/revb/tests/cases/*", "build/lp/tests/cases/*"]
fails = "bench"

[[fault]]
patch = "eco/lp/faults/error_clamp_no_event.patch"
needs = ["build/revb/tests/cases/*", "build/lp/tests/cases/*"]
fails = "bench"

[[fault]]
patch = "eco/lp/faults/error_clamp_held.patch"
needs = ["build/revb/tests/cases/*", "build/lp/tests/cases/*"]
fails = "bench"

# A gate enable one cycle late changes the macros' accesses and must fail the
# bench. A gate enable held high leaves every access as it was and only adds
# clock edges, which the bench cannot see, so it must fail the access check.
[[fault]]
patch = "eco/lp/faults/access_enable_delayed.patch"
needs = ["build/revb/tests/cases/*", "build/lp/tests/cases/*"]
fails = "bench"

[[fault]]
patch   = "eco/lp/faults/access_enable_high.patch"
needs   = ["build/revb/tests/cases/*", "build/lp/tests/cases/*"]
command = "make access_check"
says    = "edges outside access cycles"
