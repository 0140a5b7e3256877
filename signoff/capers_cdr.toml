# ============================================================================
# capers_cdr.toml : sign-off configuration of capers_cdr
# ============================================================================

include = ["signoff/capers_cdr.limits.toml", "signoff/capers_cdr_common.toml",
           "signoff/capers_cdr_grade.toml"]

[files]
synth = "build/capers_cdr/1_synth.v"
def   = "build/capers_cdr/final.def"
gds   = "build/capers_cdr/final.gds"
