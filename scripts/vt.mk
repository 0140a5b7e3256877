# ============================================================================
# vt.mk : RVT-capable pool and trial swap at placement
# ============================================================================
# Included by the Makefile after tools/tools.mk. The targets read a copy of
# the placed design in build/vt and never rebuild or change the layout.

.PHONY: vt_pool vt_pool_bad

VT_DIR         := build/vt
VT_SOURCE      ?= $(RESULTS_DIR)/6_dpl.odb
VT_DB          := $(VT_DIR)/6_dpl.odb
VT_LANES        = $(foreach lane,$(shell seq 0 $$(( $(LANES) - 1 ))),u_search.u_lane_$(lane))
VT_POOL_UNITS  ?= u_input u_rotator u_godard u_accum_x u_accum_y u_accum_c u_search $(VT_LANES) \
                  u_tone u_timing_loop u_pol_loop u_cdc u_regs

# Runs the pool script: $(1) reports folder, $(2) units, $(3) Liberty files
vt_pool_run = REPORTS_DIR=$(1) VT_POOL_DB=$(VT_DB) VT_POOL_UNITS="$(2)" LAYOUT_LIBS="$(3)" \
              $(LAYOUT_RUN) scripts/vt_pool.tcl

$(VT_DB): $(VT_SOURCE)
	@mkdir -p $(VT_DIR)
	cp $(VT_SOURCE) $(VT_DB)

vt_pool: $(VT_DB)
	@mkdir -p $(VT_DIR)/reports $(VT_DIR)/logs
	@if ! ( $(call vt_pool_run,$(VT_DIR)/reports,$(VT_POOL_UNITS),$(LAYOUT_LIBS)) ) \
	        > $(VT_DIR)/logs/vt_pool.log 2>&1; then \
	    tail -n 30 $(VT_DIR)/logs/vt_pool.log; echo "vt_pool: failed, log in $(VT_DIR)/logs/vt_pool.log"; exit 1; \
	fi
	@cat $(VT_DIR)/reports/vt_pool.rpt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The script must stop on a unit prefix that matches no cell, and on views
# that lack the RVT twin of a placed cell (here the RVT simple gates).
VT_BAD_DIR      = $(VT_DIR)/bad
VT_NO_RVT_LIBS  = $(filter-out %SIMPLE_RVT_SS_nldm_211120.lib.gz,$(LAYOUT_LIBS))

# Runs the script on a bad input: $(1) case, $(2) units, $(3) Liberty files,
# $(4) the message by which it must refuse. A refusal for another reason
# fails too.
define vt_expect_failure
	@mkdir -p $(VT_BAD_DIR)/$(1)
	@if ( $(call vt_pool_run,$(VT_BAD_DIR)/$(1),$(2),$(3)) ) > $(VT_BAD_DIR)/$(1)/vt_pool.log 2>&1; then \
	    tail -n 20 $(VT_BAD_DIR)/$(1)/vt_pool.log; echo "vt_pool_bad: $(1) passed a bad input"; exit 1; \
	elif grep "vt_pool: $(4)" $(VT_BAD_DIR)/$(1)/vt_pool.log; then \
	    echo "vt_pool_bad: $(1) refused, as it must"; \
	else \
	    tail -n 20 $(VT_BAD_DIR)/$(1)/vt_pool.log; echo "vt_pool_bad: $(1) failed without finding the fault"; exit 1; \
	fi
endef

vt_pool_bad: $(VT_DB)
	$(call vt_expect_failure,prefix,$(VT_POOL_UNITS) u_missing,$(LAYOUT_LIBS),no cells under the unit prefix u_missing)
	$(call vt_expect_failure,twin,$(VT_POOL_UNITS),$(VT_NO_RVT_LIBS),no RVT twin)
