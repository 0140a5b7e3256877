# ============================================================================
# post_reset.mk : simulator command line of the post reset bench
# ============================================================================

# One run on one thread, from X in four states: $(1) top, $(2) file of sources
POST_RESET_SIM_RUN = $(SIM_TOOL) sim --threads 1 --build-threads 1 --seed 1 --top $(1) -f $(2)
