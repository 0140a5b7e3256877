# ============================================================================
# leak.mk : leakage ECO on the routed base database
# ============================================================================

.PHONY: leak leak_gds

LEAK_DIR       := build/$(GRADE)_leak
LEAK_UNITS      = u_input u_rotator u_godard u_accum_x u_accum_y u_accum_c u_search \
                  $(foreach lane,$(shell seq 0 $$(( $(LANES) - 1 ))),u_search.u_lane_$(lane)) \
                  u_tone u_timing_loop u_pol_loop u_cdc u_regs
LAYOUT_TYPICAL_LIBS := $(subst _SS_,_TT_,$(LAYOUT_LIBS))
LEAK_IN        := $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.spef $(SDC_FILES) $(BACK_SETTINGS) eco/settings.tcl eco/leak.tcl flow/extract.tcl
LEAK_GDS_IN    := $(LEAK_DIR)/final.def flow/gds.py

export LAYOUT_TYPICAL_LIBS

leak: final
	$(call run_stage,$(LEAK_DIR)/final.odb,$(BACK_VARS) -- $(LEAK_IN),leak,\
	    RESULTS_DIR=$(LEAK_DIR) REPORTS_DIR=$(LEAK_DIR)/reports ECO_BASE=$(RESULTS_DIR) \
	    ECO_UNITS="$(LEAK_UNITS)" $(LAYOUT_RUN) eco/leak.tcl)
	@cat $(LEAK_DIR)/reports/leak.rpt

leak_gds: leak
	$(call run_stage,$(LEAK_DIR)/final.gds,"CELL_GDS=$(CELL_GDS)" "LEFS=$(LAYOUT_LEFS)" LYT=$(KLAYOUT_TECH) -- $(LEAK_GDS_IN),leak_gds,\
	    $(KLAYOUT_PYTHON) flow/gds.py --def $(LEAK_DIR)/final.def --lyt $(KLAYOUT_TECH) \
	        --lefs "$(LAYOUT_LEFS)" --gds "$(CELL_GDS)" --allow-empty '$(GDS_ALLOW_EMPTY)' \
	        --out $(LEAK_DIR)/final.gds)
