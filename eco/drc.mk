# ============================================================================
# drc.mk : stock DRC around the metal-only ECO's changed shapes
# ============================================================================

.PHONY: metal_drc metal_drc_bad

# The sign-off run of the start gives the windows that it judged and the
# rules that stock blocks break.
METAL_DRC_DECK    ?= $(PLATFORM_DIR)/drc/asap7.lydrc
METAL_DRC_SIGNOFF ?= $(SIGNOFF_LEAK_OUT)
METAL_DRC_MARGIN  ?= 3
METAL_DRC_WORK     = $(METAL_DIR)/drc
METAL_DRC_BAD      = $(METAL_DIR)/bad/drc

METAL_DRC_TECH     = --lef $(TECH_LEF) --lyt $(KLAYOUT_TECH)
METAL_DRC_CHECK    = $(KLAYOUT_PYTHON) scripts/eco_drc.py check $(METAL_DRC_TECH) \
                     --deck $(METAL_DRC_DECK) --signoff $(METAL_DRC_SIGNOFF) \
                     --margin $(METAL_DRC_MARGIN) --threads $(THREADS) \
                     --start-def $(METAL_START)/final.def --start-gds $(METAL_START)/final.gds \
                     --def $(METAL_DIR)/final.def --metal-report $(METAL_DIR)/reports/metal.rpt

# ----------------------------------------------------------------------------
# DRC of the result against the start
# ----------------------------------------------------------------------------
metal_drc:
	@rm -rf $(METAL_DRC_WORK)
	$(METAL_DRC_CHECK) --gds $(METAL_DIR)/final.gds --work $(METAL_DRC_WORK) \
	    --out $(METAL_DIR)/reports/metal_drc.rpt

# The check must refuse the result with a 36 nm wide M3 shape 10 nm from a
# new M3 wire, by the spacing rule.
metal_drc_bad:
	@rm -rf $(METAL_DRC_BAD)
	@mkdir -p $(METAL_DRC_BAD)
	$(KLAYOUT_PYTHON) scripts/eco_drc.py plant $(METAL_DRC_TECH) --layer M3 --gap 0.010 --width 0.036 \
	    --start-def $(METAL_START)/final.def --def $(METAL_DIR)/final.def --gds $(METAL_DIR)/final.gds \
	    --out $(METAL_DRC_BAD)/final.gds
	$(call expect_failure,$(METAL_DRC_BAD)/check.log,\
	    $(METAL_DRC_CHECK) --gds $(METAL_DRC_BAD)/final.gds --work $(METAL_DRC_BAD)/work \
	        --out $(METAL_DRC_BAD)/metal_drc.rpt,\
	    metal_drc_bad,new markers of judged rules in the result: .*M3\.S\.)
