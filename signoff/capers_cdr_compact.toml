# ============================================================================
# capers_cdr_compact.toml : sign-off configuration of the compact derivative
# ============================================================================

include = ["signoff/capers_cdr_compact.limits.toml", "signoff/capers_cdr_compact_design.toml"]

[files]
synth = "build/capers_cdr_compact/1_synth.v"
def   = "build/capers_cdr_compact/final.def"
gds   = "build/capers_cdr_compact/final.gds"
