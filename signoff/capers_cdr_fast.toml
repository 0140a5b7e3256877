# ============================================================================
# capers_cdr_fast.toml : sign-off configuration of the 1.25 GHz grade
# ============================================================================

include = ["signoff/capers_cdr_fast.limits.toml", "signoff/capers_cdr_common.toml",
           "signoff/capers_cdr_fast_grade.toml"]

[files]
synth = "build/capers_cdr_fast/1_synth.v"
def   = "build/capers_cdr_fast/final.def"
gds   = "build/capers_cdr_fast/final.gds"
