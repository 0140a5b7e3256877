# ============================================================================
# capers_cdr_lp.toml : sign-off configuration of the low-power derivative
# ============================================================================

include = ["signoff/capers_cdr_lp.limits.toml", "signoff/capers_cdr_lp_design.toml"]

[files]
synth = "build/capers_cdr_lp/1_synth.v"
def   = "build/capers_cdr_lp/final.def"
gds   = "build/capers_cdr_lp/final.gds"
