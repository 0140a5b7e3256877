# ============================================================================
# arc_compare.mk : timing model arcs against flat timing
# ============================================================================
# Included by the Makefile after flow/handoff.mk, whose handoff_libs and port
# load it takes, and after scripts/own_checks.mk for run_logged and
# expect_failure. ARC_MODELS holds the timing models, ARC_VIEWS the hand-off
# SPEF and SDC written with them, and ARC_LAYOUT the routed layout that both
# were written from.

.PHONY: arc_compare arc_compare_bad

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------
# Without ARC_CONFIG the grade's built hand-off folder is compared. A
# configuration compares committed models with the built views of the layout
# they were made from, and names its own folders, so it runs under any GRADE.
ARC_CONFIGS  := capers_cdr_fast_revb capers_cdr_lp

ARC_MODELS_capers_cdr_fast_revb := handoff/capers_cdr_fast/revb
ARC_VIEWS_capers_cdr_fast_revb  := build/handoff/capers_cdr_fast_revb
ARC_LAYOUT_capers_cdr_fast_revb := build/capers_cdr_fast_revb

ARC_MODELS_capers_cdr_lp        := handoff/capers_cdr_lp
ARC_VIEWS_capers_cdr_lp         := build/handoff/capers_cdr_lp
ARC_LAYOUT_capers_cdr_lp        := build/capers_cdr_lp_leak

ARC_CONFIG   ?=
ifneq ($(ARC_CONFIG),)
ifeq ($(filter $(ARC_CONFIG),$(ARC_CONFIGS)),)
$(error ARC_CONFIG=$(ARC_CONFIG) is not one of $(ARC_CONFIGS))
endif
endif

ARC_MODELS   ?= $(or $(ARC_MODELS_$(ARC_CONFIG)),$(HANDOFF_DIR))
ARC_VIEWS    ?= $(or $(ARC_VIEWS_$(ARC_CONFIG)),$(ARC_MODELS))
ARC_LAYOUT   ?= $(or $(ARC_LAYOUT_$(ARC_CONFIG)),$(HANDOFF_SRC))
ARC_OUT      ?= build/arcs/$(or $(ARC_CONFIG),$(notdir $(abspath $(ARC_MODELS))))
ARC_MODES    ?= func shift
ARC_CORNERS  ?= ss tt ff
ARC_CASES    := $(foreach mode,$(ARC_MODES),$(foreach corner,$(ARC_CORNERS),$(mode)_$(corner)))
ARC_REPORTS   = $(foreach case,$(ARC_CASES),$(ARC_OUT)/$(case).rpt)
ARC_LOAD_FF   = $(HANDOFF_LOAD_FF)

# The flat figures are kept for the reports and the bad cases.
.SECONDARY: $(foreach case,$(ARC_CASES),$(ARC_OUT)/$(case).flat)

# ----------------------------------------------------------------------------
# Tolerances
# ----------------------------------------------------------------------------
# Setup and hold are read at the first point of their tables, where nothing
# is interpolated, and the tables hold 0.01 ps. On the hclk inputs, whose
# paths run through the AHB decode logic, the release 1.4 models still gave
# setup up to 0.12 ps above the flat timer's, which 0.25 ps covers.
ARC_CHECK_TOLERANCE_PS  := 0.25

# Each output's table stands for its driver and net at a load between index
# points up to 20 fF apart. In release 1.4 it was within 0.6 ps of the timer's
# delay of the extracted net, at 5 fF and at an index point alike.
ARC_OUTPUT_TOLERANCE_PS := 1.0

# ----------------------------------------------------------------------------
# One mode and corner a case: func_ss, shift_ff
# ----------------------------------------------------------------------------
arc_mode   = $(word 1,$(subst _, ,$(1)))
arc_corner = $(word 2,$(subst _, ,$(1)))
arc_model  = $(ARC_MODELS)/$(DESIGN_TOP)$(if $(filter shift,$(call arc_mode,$(1))),_shift)_$(call arc_corner,$(1)).lib

# $(1) case, $(2) figures
arc_flat_run = THREADS=$(THREADS) ARC_LEFS="$(LAYOUT_LEFS)" ARC_LIBS="$(call handoff_libs,$(call arc_corner,$(1)))" \
               ARC_DEF=$(ARC_LAYOUT)/final.def ARC_SPEF=$(ARC_VIEWS)/$(DESIGN_TOP)_$(call arc_corner,$(1)).spef \
               ARC_SDC=$(ARC_VIEWS)/$(DESIGN_TOP)_$(call arc_mode,$(1)).sdc ARC_SDC_FLAT=$(2:.flat=.sdc) \
               ARC_FLAT=$(2) ARC_LOAD_FF=$(ARC_LOAD_FF) $(LAYOUT_RUN) scripts/arc_compare.tcl

# Models kept apart from their views must equal the views' own copy byte for
# byte, since the SPEF and SDC must be those that they were written with:
# $(1) model, $(2) the views' copy
arc_model_match = cmp $(1) $(2) || { echo "arc_compare: $(1) is not the model held in $(dir $(2))"; exit 1; }
arc_views_model = $(ARC_VIEWS)/$(notdir $(call arc_model,$(1)))
arc_apart       = $(filter-out $(abspath $(ARC_MODELS)),$(abspath $(ARC_VIEWS)))

# $(1) model, $(2) figures, $(3) report
arc_compare_run = $(PYTHON) scripts/arc_compare.py compare --model $(1) --flat $(2) --report $(3) \
                  --load $(ARC_LOAD_FF) --check-tolerance $(ARC_CHECK_TOLERANCE_PS) \
                  --output-tolerance $(ARC_OUTPUT_TOLERANCE_PS) --top $(DESIGN_TOP)

$(ARC_OUT)/%.flat: $(ARC_LAYOUT)/final.def $(wildcard $(ARC_VIEWS)/*.spef $(ARC_VIEWS)/*.sdc) scripts/arc_compare.tcl
	$(call run_logged,$(ARC_OUT)/logs/$*_flat.log,$(call arc_flat_run,$*,$@),^arc_compare)

# A failed comparison keeps its report under another name, so that the next
# make runs it again.
$(ARC_OUT)/%.rpt: $(ARC_OUT)/%.flat $(wildcard $(ARC_MODELS)/*.lib $(if $(arc_apart),$(ARC_VIEWS)/*.lib)) scripts/arc_compare.py \
        flow/handoff_check.py
	@rm -f $@.failed
	$(call run_logged,$(ARC_OUT)/logs/$*_compare.log,\
	    $(if $(arc_apart),$(call arc_model_match,$(call arc_model,$*),$(call arc_views_model,$*)) && )\
	    $(call arc_compare_run,$(call arc_model,$*),$<,$@) || { mv -f $@ $@.failed 2>/dev/null; exit 1; },^arc_compare|^[a-z-]+(, [a-z]+)? +[0-9]+ |^Flat|^Ports)

arc_compare: $(ARC_REPORTS)
	@echo "arc_compare: every arc of $(ARC_MODELS) ($(ARC_CASES)) agrees with flat timing of $(ARC_LAYOUT), reports in $(ARC_OUT)"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A copy of the slow functional model with one setup arc 10 ps late, held
# to the views' model and compared, and the slow functional figures without
# one output's lines.
ARC_BAD      := $(ARC_OUT)/bad
ARC_BAD_PORT ?= bin_valid

arc_compare_bad: $(ARC_OUT)/func_ss.flat
	@mkdir -p $(ARC_BAD)
	$(PYTHON) scripts/arc_compare.py spoil --model $(call arc_model,func_ss) --out $(ARC_BAD)/late_setup.lib \
	    --port $(ARC_BAD_PORT) --add 10
	$(call expect_failure,$(ARC_BAD)/other_model.log,\
	    $(call arc_model_match,$(ARC_BAD)/late_setup.lib,$(call arc_views_model,func_ss)),model of other views,\
	    is not the model held in)
	$(call expect_failure,$(ARC_BAD)/late_setup.log,\
	    $(call arc_compare_run,$(ARC_BAD)/late_setup.lib,$<,$(ARC_BAD)/late_setup.rpt),late setup arc,\
	    setup $(ARC_BAD_PORT) [a-z_]+ rise: model .* off by \+(9\.99|10\.00)[0-9]* ps)
	@grep -v ' phase_valid ' $< > $(ARC_BAD)/no_output.flat
	$(call expect_failure,$(ARC_BAD)/no_output.log,\
	    $(call arc_compare_run,$(call arc_model,func_ss),$(ARC_BAD)/no_output.flat,$(ARC_BAD)/no_output.rpt),missing output,\
	    late phase_valid [a-z_]+ rise: no flat counterpart)
