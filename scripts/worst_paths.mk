# ============================================================================
# worst_paths.mk : worst-path tables of the signed-off layout
# ============================================================================
# Included by the Makefile after own_checks.mk. The targets read the layout
# and a finished sign-off run, and never rebuild or change either.

.PHONY: worst-paths worst-paths-bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# WORST_SIGNOFF is the run whose parasitics, views and setup report are read,
# by default that of make signoff. It must have timed the layout in
# WORST_LAYOUT, which the first step checks by the hash of final.def.
WORST_DIR      := build/paths/$(GRADE)
WORST_WORK     := $(WORST_DIR)/work
WORST_LAYOUT   ?= $(RESULTS_DIR)
WORST_SIGNOFF  ?= $(SIGNOFF_OUT)
WORST_RECORD   ?= runs/worst_paths.rst
WORST_RUN       = $(PYTHON) scripts/worst_paths.py

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
worst-paths:
	$(WORST_RUN) collect --signoff $(WORST_SIGNOFF) --layout $(WORST_LAYOUT) \
	    --config $(SIGNOFF_CONFIG) --work $(WORST_WORK)
	$(WORST_RUN) time --work $(WORST_WORK) --jobs $(THREADS)
	$(WORST_RUN) write --work $(WORST_WORK) --record $(WORST_RECORD)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case is a copy of the finished work folder with one input spoiled: the
# slow corner's parasitics emptied, the same cut in half, and the sign-off's
# setup report cut ahead of its first slack.
WORST_BAD_DIR  := $(WORST_DIR)/bad

# Runs a step on a bad input: $(1) log, $(2) command, $(3) case, $(4) the
# message by which it must refuse. A refusal for another reason fails too.
define worst_refuses
	@if ( $(2) ) > $(1) 2>&1; then \
	    tail -n 20 $(1); echo "worst-paths-bad: $(3) passed"; exit 1; \
	elif grep -E '$(4)' $(1); then \
	    echo "worst-paths-bad: $(3) refused, as it must be"; \
	else \
	    tail -n 20 $(1); echo "worst-paths-bad: $(3) failed without naming the fault"; exit 1; \
	fi
endef

# $(1) case folder: the manifest, with links to the netlist and views
define worst_bad_copy
	@mkdir -p $(1)/parasitics
	@cp $(WORST_WORK)/manifest.json $(1)/
	@ln -s $(abspath $(WORST_WORK))/final.v $(abspath $(WORST_WORK))/liberty $(1)/
endef

worst-paths-bad:
	@test -f $(WORST_WORK)/manifest.json || { echo "worst-paths-bad: run make worst-paths first"; exit 1; }
	@rm -rf $(WORST_BAD_DIR)
	$(call worst_bad_copy,$(WORST_BAD_DIR)/empty_spef)
	@: > $(WORST_BAD_DIR)/empty_spef/parasitics/SS.spef
	$(call worst_refuses,$(WORST_BAD_DIR)/empty_spef.log,\
	    $(WORST_RUN) time --work $(WORST_BAD_DIR)/empty_spef --only func_SS,empty parasitics,SS.spef is empty)
	$(call worst_bad_copy,$(WORST_BAD_DIR)/cut_spef)
	@head -c $$(( $$(stat -c %s $(WORST_WORK)/parasitics/SS.spef) / 2 )) $(WORST_WORK)/parasitics/SS.spef \
	    > $(WORST_BAD_DIR)/cut_spef/parasitics/SS.spef
	$(call worst_refuses,$(WORST_BAD_DIR)/cut_spef.log,\
	    $(WORST_RUN) time --work $(WORST_BAD_DIR)/cut_spef --only func_SS,cut parasitics,SS.spef end inside a net)
	@mkdir -p $(WORST_BAD_DIR)/cut_report
	@cp $(WORST_WORK)/manifest.json $(WORST_WORK)/*.rpt $(WORST_BAD_DIR)/cut_report/
	@awk '/slack \(/ { exit } { print }' $(WORST_WORK)/signoff_setup_func_SS.rpt \
	    > $(WORST_BAD_DIR)/cut_report/signoff_setup_func_SS.rpt
	$(call worst_refuses,$(WORST_BAD_DIR)/cut_report.log,\
	    $(WORST_RUN) write --work $(WORST_BAD_DIR)/cut_report \
	        --record $(WORST_BAD_DIR)/cut_report/worst_paths.rst,cut setup report,report is cut)
