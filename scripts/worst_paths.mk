# ============================================================================
# worst_paths.mk : worst-path tables of the signed-off layout
# ============================================================================
# Included by the Makefile after own_checks.mk. The targets read the layout
# and a finished sign-off run, and never rebuild or change either.

.PHONY: worst-paths worst-paths-bad grade-probe grade-probe-bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# WORST_SIGNOFF is the run whose parasitics, views and setup report are read,
# by default that of make signoff. It must have timed the layout in
# WORST_LAYOUT, which the first step checks by the hash of final.def. The
# record names both folders relative to the checkout, or by these variables
# where they lie outside it.
WORST_DIR      := build/paths/$(GRADE)
WORST_WORK     := $(WORST_DIR)/work
WORST_LAYOUT   ?= $(RESULTS_DIR)
WORST_SIGNOFF  ?= $(SIGNOFF_OUT)
WORST_RECORD   ?= runs/worst_paths.rst
WORST_RUN       = $(PYTHON) scripts/worst_paths.py

# The low-power derivative gates each macro clock pin, and its records add
# the enable paths of those gates.
WORST_GATE_ENABLES ?= $(if $(filter $(GRADE),$(LP)),--gate-enables)

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
worst-paths:
	$(WORST_RUN) collect --signoff $(WORST_SIGNOFF) --layout $(WORST_LAYOUT) \
	    --config $(SIGNOFF_CONFIG) --work $(WORST_WORK) \
	    --layout-variable WORST_LAYOUT --signoff-variable WORST_SIGNOFF $(WORST_GATE_ENABLES)
	$(WORST_RUN) time --work $(WORST_WORK) --jobs $(THREADS)
	$(WORST_RUN) write --work $(WORST_WORK) --record $(WORST_RECORD)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case is a copy of the finished work folder with one input spoiled: the
# slow corner's parasitics emptied, the same cut in half, and the sign-off's
# setup report cut ahead of its first slack. A last case gives collect a
# layout outside the checkout with no make variable to name it by. Where the
# enables of the macro clock gates are timed, one gate's enable is also cut
# by a false path, so that the slow corner finds no path to it.
WORST_BAD_DIR  := $(WORST_DIR)/bad
WORST_CUT_GATE := u_accum_x.u_bank0.u_gate_rclk.u_icg

# Runs a step on a bad input: $(1) log, $(2) command, $(3) case, $(4) the
# message by which it must refuse, $(5) the target's name if not
# worst-paths-bad. A refusal for another reason fails too.
define worst_refuses
	@if ( $(2) ) > $(1) 2>&1; then \
	    tail -n 20 $(1); echo "$(or $(5),worst-paths-bad): $(3) passed"; exit 1; \
	elif grep -E '$(4)' $(1); then \
	    echo "$(or $(5),worst-paths-bad): $(3) refused, as it must be"; \
	else \
	    tail -n 20 $(1); echo "$(or $(5),worst-paths-bad): $(3) failed without naming the fault"; exit 1; \
	fi
endef

# $(1) case folder: the manifest, with links to the netlist and views
define worst_bad_copy
	@mkdir -p $(1)/parasitics
	@cp $(WORST_WORK)/manifest.json $(1)/
	@ln -s $(abspath $(WORST_WORK))/final.v $(abspath $(WORST_WORK))/liberty $(1)/
endef

# One gate's enable cut by a false path, timed at the slow corner alone
define worst_bad_enable
$(call worst_bad_copy,$(WORST_BAD_DIR)/cut_enable)
	@ln -s $(abspath $(WORST_WORK))/parasitics/SS.spef $(WORST_BAD_DIR)/cut_enable/parasitics/
	@echo 'set_false_path -to [get_pins $(WORST_CUT_GATE)/ENA]' > $(WORST_BAD_DIR)/cut_enable/cut_enable.sdc
	@sed -i 's#"constraints/capers_cdr_func.sdc"#&, "$(abspath $(WORST_BAD_DIR))/cut_enable/cut_enable.sdc"#' \
	    $(WORST_BAD_DIR)/cut_enable/manifest.json
$(call worst_refuses,$(WORST_BAD_DIR)/cut_enable.log,\
	    $(WORST_RUN) time --work $(WORST_BAD_DIR)/cut_enable --only func_SS,gate enable cut,no setup path at SS ends at $(WORST_CUT_GATE)/ENA)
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
	$(call worst_refuses,$(WORST_BAD_DIR)/outside.log,\
	    $(WORST_RUN) collect --signoff $(WORST_SIGNOFF) --layout $(abspath ..) \
	        --config $(SIGNOFF_CONFIG) --work $(WORST_BAD_DIR)/outside,layout outside the checkout,lies outside the checkout)
	$(if $(WORST_GATE_ENABLES),$(worst_bad_enable))

# ----------------------------------------------------------------------------
# Probe at another period
# ----------------------------------------------------------------------------
# Times a closed layout with the core_clk period of another grade, by default
# the released grade's base layout at the fast grade's period, and writes its
# run record. PROBE_SIGNOFF must have timed PROBE_LAYOUT under PROBE_CONFIG,
# as for the tables above. Only func is timed, at SS and at FF, and the bad
# inputs below are run before the record is written, which lists them.
PROBE_GRADE     ?= capers_cdr_fast
PROBE_PERIOD_PS ?= $(shell $(PYTHON) -c 'import json; print("%g" % round(1000 * json.load(open("$(GRADE_DESIGN_$(PROBE_GRADE))"))["clocks"][0]["period_ns"], 3))')
PROBE_LAYOUT    ?= build/capers_cdr
PROBE_SIGNOFF   ?= build/signoff/capers_cdr
PROBE_CONFIG    ?= signoff/capers_cdr.toml
PROBE_NAME      ?= base layout
PROBE_DIR       ?= build/paths/probe
PROBE_WORK       = $(PROBE_DIR)/work
PROBE_BAD_DIR    = $(PROBE_DIR)/bad
PROBE_RECORD    ?= runs/fast_grade_probe.rst
PROBE_COMMAND    = make grade-probe PROBE_LAYOUT=$(PROBE_LAYOUT) PROBE_SIGNOFF=$(PROBE_SIGNOFF) PROBE_NAME="$(PROBE_NAME)"

grade-probe:
	$(WORST_RUN) collect --signoff $(PROBE_SIGNOFF) --layout $(PROBE_LAYOUT) \
	    --config $(PROBE_CONFIG) --work $(PROBE_WORK) --period $(PROBE_PERIOD_PS) \
	    --layout-variable PROBE_LAYOUT --signoff-variable PROBE_SIGNOFF
	$(WORST_RUN) time --work $(PROBE_WORK) --jobs $(THREADS) --only func_SS func_FF
	$(MAKE) --no-print-directory grade-probe-bad
	$(WORST_RUN) probe --work $(PROBE_WORK) --record $(PROBE_RECORD) --name "$(PROBE_NAME)" \
	    --command '$(PROBE_COMMAND)' --refusals $(PROBE_BAD_DIR)/refusals.txt

# Each case is a copy of the probe's work folder with one input spoiled: the
# slow corner's parasitics emptied, functional constraints that keep the
# released period whatever the grade asks for, and the slow corner's report
# cut ahead of its swap. Each refusal is appended to refusals.txt.
define probe_refuses
$(call worst_refuses,$(1),$(2),$(3),$(4),grade-probe-bad)
	@printf '%s: %s\n' '$(3)' "$$(grep -E '$(4)' $(1) | tail -n 1)" >> $(PROBE_BAD_DIR)/refusals.txt
endef

# $(1) case folder: the manifest, with links to the netlist, views and parasitics
define probe_bad_copy
	@mkdir -p $(1)/parasitics
	@cp $(PROBE_WORK)/manifest.json $(1)/
	@ln -s $(abspath $(PROBE_WORK))/final.v $(abspath $(PROBE_WORK))/liberty $(1)/
	@ln -s $(abspath $(PROBE_WORK))/parasitics/SS.spef $(abspath $(PROBE_WORK))/parasitics/FF.spef $(1)/parasitics/
endef

grade-probe-bad:
	@test -f $(PROBE_WORK)/func_SS.rpt || { echo "grade-probe-bad: run make grade-probe first"; exit 1; }
	@rm -rf $(PROBE_BAD_DIR)
	@mkdir -p $(PROBE_BAD_DIR)
	$(call probe_bad_copy,$(PROBE_BAD_DIR)/empty_spef)
	@rm $(PROBE_BAD_DIR)/empty_spef/parasitics/SS.spef
	@: > $(PROBE_BAD_DIR)/empty_spef/parasitics/SS.spef
	$(call probe_refuses,$(PROBE_BAD_DIR)/empty_spef.log,\
	    $(WORST_RUN) time --work $(PROBE_BAD_DIR)/empty_spef --only func_SS func_FF,empty parasitics,SS.spef is empty)
	$(call probe_bad_copy,$(PROBE_BAD_DIR)/fixed_period)
	@cp -r constraints $(PROBE_BAD_DIR)/fixed_period/constraints
	@sed -i 's/^set hclk_period .*/set core_period 888.889\n&/' $(PROBE_BAD_DIR)/fixed_period/constraints/capers_cdr_func.sdc
	@sed -i 's#"constraints/capers_cdr_func.sdc"#"$(abspath $(PROBE_BAD_DIR))/fixed_period/constraints/capers_cdr_func.sdc"#' \
	    $(PROBE_BAD_DIR)/fixed_period/manifest.json
	$(call probe_refuses,$(PROBE_BAD_DIR)/fixed_period.log,\
	    $(WORST_RUN) time --work $(PROBE_BAD_DIR)/fixed_period --only func_SS,released period,core_clk is timed at 888.889 ps)
	@mkdir -p $(PROBE_BAD_DIR)/cut_report
	@cp $(PROBE_WORK)/manifest.json $(PROBE_WORK)/*.rpt $(PROBE_BAD_DIR)/cut_report/
	@awk '/^@@ swap / { exit } { print }' $(PROBE_WORK)/func_SS.rpt > $(PROBE_BAD_DIR)/cut_report/func_SS.rpt
	$(call probe_refuses,$(PROBE_BAD_DIR)/cut_report.log,\
	    $(WORST_RUN) probe --work $(PROBE_BAD_DIR)/cut_report \
	        --record $(PROBE_BAD_DIR)/cut_report/probe.rst,cut slow report,report is cut)
