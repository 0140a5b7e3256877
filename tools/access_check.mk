# ============================================================================
# access_check.mk : simulator command line of the access check
# ============================================================================

# One bench run on one thread, from X in four states: $(1) top. The file of
# sources and the plusargs follow the call.
ACCESS_SIM_RUN = $(SIM_TOOL) sim --threads 1 --build-threads 1 --seed 1 --top $(1) -f
