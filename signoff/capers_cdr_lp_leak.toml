# ============================================================================
# capers_cdr_lp_leak.toml : sign-off configuration of its leakage ECO
# ============================================================================

include = ["signoff/capers_cdr_lp_leak.limits.toml", "signoff/capers_cdr_lp_design.toml"]

[files]
synth = "build/capers_cdr_lp/1_synth.v"
def   = "build/capers_cdr_lp_leak/final.def"
gds   = "build/capers_cdr_lp_leak/final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# The ECO only swaps cells for their twins of another Vt, in place, so the
# routed base holds in every respect but the cells' masters.
[frozen]
start  = "build/capers_cdr_lp/final.def"
keep   = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a Vt swap between footprint-equal cells needs no new placement, clock tree or wire"
