# ============================================================================
# capers_cdr_grade.toml : the 1.125 GHz grade
# ============================================================================
# Included by the grade's base and leakage ECO configurations.

design = "design.json"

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
# Scan ports
# ----------------------------------------------------------------------------
# A fifth of the core_clk period, as in the constraints

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1777]
output_ns = [0.0, 0.1777]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The committed LEF and timing models are those of the grade's leakage ECO,
# the block as handed off, and make signoff builds them before either run.
# Each pattern must find as many committed files as built ones, so the
# functional models (capers_cdr_ss.lib) take one that leaves out the shift
# models (capers_cdr_shift_ss.lib).
[[rebuilt]]
committed = "handoff/capers_cdr.lef"
built     = "build/handoff/capers_cdr/capers_cdr.lef"

[[rebuilt]]
committed = "handoff/capers_cdr_??.lib"
built     = "build/handoff/capers_cdr/capers_cdr_??.lib"

[[rebuilt]]
committed = "handoff/capers_cdr_shift_*.lib"
built     = "build/handoff/capers_cdr/capers_cdr_shift_*.lib"
