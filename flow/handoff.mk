# ============================================================================
# handoff.mk : hand-off views of the routed block
# ============================================================================
# Included by the Makefile after scripts/own_checks.mk, whose run_logged and
# expect_failure it calls. The views are made from the routed database in
# HANDOFF_SRC (final.def, final.gds, final.v) and every one of them is read
# back and checked before make handoff ends.

.PHONY: handoff handoff-commit handoff-bad

HANDOFF_SRC      ?= build/$(GRADE)_leak
HANDOFF_DIR      ?= build/handoff/$(GRADE)
HANDOFF_PLAN     ?= $(PLAN)
HANDOFF_COMMIT   ?= $(GRADE_HANDOFF_$(GRADE))
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_TOP      := $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_SPEF     := $(HANDOFF_WORK)/$(DESIGN_TOP).spef
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := ss tt ff
STA              ?= sta

# The port load of the specification, at which clock-to-output is compared
HANDOFF_LOAD_FF  := 5

# Slack of the constraints read back in OpenSTA against the mode's files
HANDOFF_SDC_TOLERANCE_PS := 0.01

# Inputs that the shift models must time against a clock
HANDOFF_SHIFT_CHECKED := scan_in* scan_en

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The kit's typical and fast libraries lie beside the slow ones under the same
# names. The macros have one typical view for every corner.
handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
handoff_libs  = $(subst _SS_,_$(call handoff_upper,$(1))_,$(call cell_libs,L R SL)) $(MACRO_LIBS)

# The functional models keep the block's name and corner, and the shift models
# add the mode: capers_cdr_ss.lib and capers_cdr_shift_ss.lib.
HANDOFF_MODELS       := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_SHIFT_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_shift_$(corner).lib)

HANDOFF_VIEWS    := $(HANDOFF_TOP).gds $(HANDOFF_TOP).lef $(HANDOFF_TOP).v $(HANDOFF_TOP)_phys.v \
                    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)_$(mode).sdc) \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).spef) \
                    $(HANDOFF_MODELS) $(HANDOFF_SHIFT_MODELS) $(HANDOFF_TOP)_scan_chains.rpt
# The derivatives also hand off their Vt mix and the SRAM power figures
# that their IR analysis adds to the macros, since both differ from the
# released grade's.
HANDOFF_EXTRA_capers_cdr_compact := $(HANDOFF_TOP)_vt_mix.rpt $(HANDOFF_TOP)_sram_power.rpt
HANDOFF_EXTRA_capers_cdr_lp      := $(HANDOFF_EXTRA_capers_cdr_compact)
HANDOFF_VIEWS    += $(HANDOFF_EXTRA_$(GRADE))
HANDOFF_LIMITS   ?= signoff/$(GRADE).limits.toml

HANDOFF_REPORTS  := $(HANDOFF_WORK)/lef.rpt $(HANDOFF_WORK)/netlist.rpt \
                    $(HANDOFF_WORK)/liberty.rpt $(HANDOFF_WORK)/liberty_shift.rpt \
                    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(mode).rpt)

# The tool runs' outputs between the views are kept for the reports and the
# bad copies.
.SECONDARY: $(HANDOFF_SPEF) $(addprefix $(HANDOFF_WORK)/,$(notdir $(HANDOFF_MODELS) $(HANDOFF_SHIFT_MODELS))) \
            $(foreach mode,$(HANDOFF_MODES),$(foreach kind,reference readback layout_reference layout_readback,$(HANDOFF_WORK)/sdc_$(mode).$(kind)))

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@cat $(HANDOFF_REPORTS)
	@echo "handoff: views of $(HANDOFF_SRC) in $(HANDOFF_DIR), every check passed"

$(HANDOFF_SRC)/final.def $(HANDOFF_SRC)/final.gds $(HANDOFF_SRC)/final.v:
	@echo "handoff: $@ is missing; route the design or give HANDOFF_SRC"; exit 1

# ----------------------------------------------------------------------------
# Commands shared by the views and their bad copies
# ----------------------------------------------------------------------------
# A tool run that fails can leave its outputs half written and newer than
# their inputs, so they are removed: $(1) outputs
handoff_or_remove     = || { rm -f $(1); exit 1; }

# $(1) LEF, $(2) report or nothing
handoff_lef_check     = $(OPENROAD) -python -exit flow/handoff_check.py lef --lef $(1) --lefs "$(LAYOUT_LEFS)" \
                            --def $(HANDOFF_SRC)/final.def --plan $(HANDOFF_PLAN) $(if $(2),--report $(2))

# $(1) SDC, $(2) figures, $(3) tool
handoff_sdc_figures   = HANDOFF_LIBS="$(call handoff_libs,ss)" HANDOFF_NETLIST=$(HANDOFF_TOP).v \
                        HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(1) HANDOFF_FIGURES=$(2) $(3) flow/handoff_sdc.tcl

# $(1) reference figures, $(2) figures read back, $(3) tolerance or nothing, $(4) report or nothing
handoff_sdc_check     = $(PYTHON) flow/handoff_check.py sdc --reference $(1) --readback $(2) \
                            $(if $(3),--tolerance $(3)) $(if $(4),--report $(4))

# $(1) models from slow to fast, $(2) pin listing, $(3) report or nothing,
# $(4) inputs that need setup and hold arcs or nothing
handoff_liberty_check = HANDOFF_MODELS="$(1)" HANDOFF_PINS=$(2) $(STA) -no_init -exit flow/handoff_liberty.tcl && \
                        $(PYTHON) flow/handoff_check.py liberty --pins $(2) --lef $(HANDOFF_TOP).lef --models $(1) \
                            --load $(HANDOFF_LOAD_FF) $(if $(3),--report $(3)) $(if $(4),--checked '$(4)')

# $(1) netlist without physical cells, $(2) report or nothing
handoff_netlist_check = $(PYTHON) flow/handoff_check.py netlist --full $(HANDOFF_TOP)_phys.v --logic $(1) \
                            --lefs "$(LAYOUT_LEFS)" $(if $(2),--report $(2))

# ----------------------------------------------------------------------------
# GDS and netlists
# ----------------------------------------------------------------------------
$(HANDOFF_TOP).gds: $(HANDOFF_SRC)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)_phys.v: $(HANDOFF_SRC)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_WORK)/abstract.lef $(HANDOFF_TOP).v &: $(HANDOFF_SRC)/final.def flow/handoff_abstract.tcl
	$(call run_logged,$(HANDOFF_WORK)/logs/abstract.log,\
	    HANDOFF_DEF=$(HANDOFF_SRC)/final.def HANDOFF_RAW_LEF=$(HANDOFF_WORK)/abstract.lef \
	    HANDOFF_LOGIC_NETLIST=$(HANDOFF_TOP).v $(LAYOUT_RUN) flow/handoff_abstract.tcl \
	        $(call handoff_or_remove,$(HANDOFF_WORK)/abstract.lef $(HANDOFF_TOP).v),^handoff)

$(HANDOFF_WORK)/netlist.rpt: $(HANDOFF_TOP)_phys.v $(HANDOFF_TOP).v flow/handoff_check.py
	$(call run_logged,$(HANDOFF_WORK)/logs/netlist.log,$(call handoff_netlist_check,$(HANDOFF_TOP).v,$@),^netlist)

# The chains as stitched, with their inversions, for the top's test patterns
$(HANDOFF_TOP)_scan_chains.rpt: $(HANDOFF_TOP).v scripts/scan_chains.py
	$(call run_logged,$(HANDOFF_WORK)/logs/scan_chains.log,\
	    $(PYTHON) scripts/scan_chains.py --netlist $< --lefs "$(LAYOUT_LEFS)" --out $(HANDOFF_WORK)/scan_chains.svh \
	        $(if $(wildcard $(HANDOFF_SRC)/reports/5_scan_chains.rpt),--report $(HANDOFF_SRC)/reports/5_scan_chains.rpt) \
	        > $@.partial && mv $@.partial $@ && cat $@,^scan_chains)

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
$(HANDOFF_TOP)_vt_mix.rpt: $(HANDOFF_SRC)/final.def scripts/vt_mix.py
	$(call run_logged,$(HANDOFF_WORK)/logs/vt_mix.log,\
	    $(OPENROAD) -python -exit scripts/vt_mix.py --def $< --lefs "$(LAYOUT_LEFS)" --slvt-max 0.35 --rvt-min 0.30 \
	        --report $@,^(Vt|SLVT|LVT|RVT|total|vt_mix))

$(HANDOFF_TOP)_sram_power.rpt: $(HANDOFF_LIMITS) $(HANDOFF_SRC)/final.def scripts/sram_power.py
	$(call run_logged,$(HANDOFF_WORK)/logs/sram_power.log,\
	    $(PYTHON) scripts/sram_power.py --limits $(HANDOFF_LIMITS) --def $(HANDOFF_SRC)/final.def --out $@ && cat $@,.)

$(HANDOFF_TOP).lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_PLAN) flow/handoff_lef.py
	$(PYTHON) flow/handoff_lef.py --raw $< --tech $(TECH_LEF) --plan $(HANDOFF_PLAN) --source $(HANDOFF_SRC) --out $@

$(HANDOFF_WORK)/lef.rpt: $(HANDOFF_TOP).lef $(HANDOFF_SRC)/final.def $(HANDOFF_PLAN) flow/handoff_check.py
	$(call run_logged,$(HANDOFF_WORK)/logs/lef.log,$(call handoff_lef_check,$<,$@),^lef)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The final stage's extraction, which gives the same SPEF as the sign-off's.
# ASAP7 has one set of extraction rules, so one extraction serves all three
# corners.
$(HANDOFF_SPEF): $(HANDOFF_SRC)/final.def flow/extract.tcl flow/settings.tcl
	$(call run_logged,$(HANDOFF_WORK)/logs/extract.log,\
	    EXTRACT_DEF=$(HANDOFF_SRC)/final.def EXTRACT_SPEF=$@ $(EXTRACT_RUN) flow/extract.tcl \
	        $(call handoff_or_remove,$@),^extraction)

$(HANDOFF_TOP)_%.spef: $(HANDOFF_SPEF)
	cp $< $@

# ----------------------------------------------------------------------------
# Constraints of each mode as one file
# ----------------------------------------------------------------------------
# OpenSTA writes the files, as the sign-off reads the constraints there and
# the layout tool picks other reference registers. Each timer then reads the
# mode's files and the written file apart. OpenSTA must give the same port
# slacks. The layout tool, whose own choice of reference moves them by tens
# of ps, must constrain the same ports.
$(HANDOFF_TOP)_%.sdc $(HANDOFF_WORK)/sdc_%.reference: constraints/$(DESIGN_TOP)_%.sdc $(SDC_FILES) \
        $(HANDOFF_TOP).v $(HANDOFF_SPEF) flow/handoff_sdc.tcl
	$(call run_logged,$(HANDOFF_WORK)/logs/sdc_$*.log,\
	    HANDOFF_SDC_OUT=$(HANDOFF_TOP)_$*.sdc \
	    $(call handoff_sdc_figures,$<,$(HANDOFF_WORK)/sdc_$*.reference,$(STA) -no_init -exit) \
	        $(call handoff_or_remove,$(HANDOFF_TOP)_$*.sdc $(HANDOFF_WORK)/sdc_$*.reference),^handoff)

$(HANDOFF_WORK)/sdc_%.readback: $(HANDOFF_TOP)_%.sdc flow/handoff_sdc.tcl
	$(call run_logged,$(HANDOFF_WORK)/logs/sdc_$*_readback.log,\
	    $(call handoff_sdc_figures,$<,$@,$(STA) -no_init -exit) $(call handoff_or_remove,$@),^handoff)

$(HANDOFF_WORK)/sdc_%.layout_reference: constraints/$(DESIGN_TOP)_%.sdc $(SDC_FILES) \
        $(HANDOFF_TOP).v $(HANDOFF_SPEF) flow/handoff_sdc.tcl
	$(call run_logged,$(HANDOFF_WORK)/logs/sdc_$*_layout_reference.log,\
	    $(call handoff_sdc_figures,$<,$@,$(LAYOUT_RUN)) $(call handoff_or_remove,$@),^handoff)

$(HANDOFF_WORK)/sdc_%.layout_readback: $(HANDOFF_TOP)_%.sdc flow/handoff_sdc.tcl
	$(call run_logged,$(HANDOFF_WORK)/logs/sdc_$*_layout_readback.log,\
	    $(call handoff_sdc_figures,$<,$@,$(LAYOUT_RUN)) $(call handoff_or_remove,$@),^handoff)

$(HANDOFF_WORK)/sdc_%.rpt: $(HANDOFF_WORK)/sdc_%.reference $(HANDOFF_WORK)/sdc_%.readback \
        $(HANDOFF_WORK)/sdc_%.layout_reference $(HANDOFF_WORK)/sdc_%.layout_readback flow/handoff_check.py
	$(call run_logged,$(HANDOFF_WORK)/logs/sdc_$*_check.log,\
	    $(call handoff_sdc_check,$<,$(HANDOFF_WORK)/sdc_$*.readback,$(HANDOFF_SDC_TOLERANCE_PS),$@.opensta) && \
	    $(call handoff_sdc_check,$(HANDOFF_WORK)/sdc_$*.layout_reference,$(HANDOFF_WORK)/sdc_$*.layout_readback,,$@.layout),^sdc)
	@cat $@.opensta $@.layout > $@ && rm -f $@.opensta $@.layout

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# The models of each mode take its constraints without set_driving_cell, from
# a copy of the constraints folder that keeps the files' own sourcing.
HANDOFF_MODEL_SDC_DIR := $(HANDOFF_WORK)/model_sdc
HANDOFF_MODEL_SDC     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_MODEL_SDC_DIR)/$(DESIGN_TOP)_$(mode).sdc)

$(HANDOFF_MODEL_SDC) &: $(SDC_FILES)
	@rm -rf $(HANDOFF_MODEL_SDC_DIR) && mkdir -p $(HANDOFF_MODEL_SDC_DIR)
	@for file in $(SDC_FILES); do sed '/set_driving_cell/d' $$file > $(HANDOFF_MODEL_SDC_DIR)/$$(basename $$file) || exit 1; done
	@if grep -l set_driving_cell $(HANDOFF_MODEL_SDC_DIR)/*.sdc; then \
	    echo "handoff: a driving cell is left in $(HANDOFF_MODEL_SDC_DIR)"; exit 1; fi

# $(1) mode, $(2) corner, $(3) model
handoff_model_run = HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_DEF=$(HANDOFF_SRC)/final.def \
                    HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_MODEL_SDC_DIR)/$(DESIGN_TOP)_$(1).sdc \
                    HANDOFF_LIBRARY=$(basename $(notdir $(3))) HANDOFF_MODEL=$(3) \
                    $(LAYOUT_RUN) flow/handoff_model.tcl $(call handoff_or_remove,$(3))

# Make takes the rule with the shorter stem, so the shift models never match
# the functional rule.
HANDOFF_MODEL_IN := $(HANDOFF_SRC)/final.def $(HANDOFF_SPEF) $(HANDOFF_MODEL_SDC) flow/handoff_model.tcl

$(HANDOFF_WORK)/$(DESIGN_TOP)_shift_%.lib: $(HANDOFF_MODEL_IN)
	$(call run_logged,$(HANDOFF_WORK)/logs/model_shift_$*.log,$(call handoff_model_run,shift,$*,$@),^handoff)

$(HANDOFF_WORK)/$(DESIGN_TOP)_%.lib: $(HANDOFF_MODEL_IN)
	$(call run_logged,$(HANDOFF_WORK)/logs/model_$*.log,$(call handoff_model_run,func,$*,$@),^handoff)

# The tool's own header line gives way to one that names the source.
$(HANDOFF_TOP)_%.lib: $(HANDOFF_WORK)/$(DESIGN_TOP)_%.lib
	sed '1s|^/\*.*\*/$$|/* Generated by make handoff from $(HANDOFF_SRC); do not edit. */|' $< > $@
	@if grep -q generated-by $@; then echo "handoff: $@ keeps the tool's header"; rm -f $@; exit 1; fi

$(HANDOFF_WORK)/liberty.rpt: $(HANDOFF_MODELS) $(HANDOFF_TOP).lef flow/handoff_liberty.tcl flow/handoff_check.py
	$(call run_logged,$(HANDOFF_WORK)/logs/liberty.log,\
	    $(call handoff_liberty_check,$(HANDOFF_MODELS),$(HANDOFF_WORK)/liberty.pins,$@),^liberty|^$(HANDOFF_DIR))

# The shift models must also give every scan input and scan_en a setup and a
# hold arc, which the top times against its shift clocks.
$(HANDOFF_WORK)/liberty_shift.rpt: $(HANDOFF_SHIFT_MODELS) $(HANDOFF_TOP).lef flow/handoff_liberty.tcl flow/handoff_check.py
	$(call run_logged,$(HANDOFF_WORK)/logs/liberty_shift.log,\
	    $(call handoff_liberty_check,$(HANDOFF_SHIFT_MODELS),$(HANDOFF_WORK)/liberty_shift.pins,$@,$(HANDOFF_SHIFT_CHECKED)),\
	    ^liberty|^$(HANDOFF_DIR))

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# The LEF and the timing models are committed, and the sign-off command holds
# them to the ones just built ([[rebuilt]]). GDS, netlists, constraints and
# parasitics are built only.
handoff-commit: handoff
	@mkdir -p $(HANDOFF_COMMIT)
	cp $(HANDOFF_TOP).lef $(HANDOFF_MODELS) $(HANDOFF_SHIFT_MODELS) $(HANDOFF_COMMIT)/
	@echo "handoff-commit: LEF and timing models of $(HANDOFF_SRC) copied to $(HANDOFF_COMMIT)/"

# ----------------------------------------------------------------------------
# Each check refuses a damaged view
# ----------------------------------------------------------------------------
# The extraction gets the placed DEF, the LEF a plan without a keep-out, and
# each check a damaged copy of its view.
HANDOFF_BAD        := $(HANDOFF_WORK)/bad
HANDOFF_PLACED_DEF ?= $(RESULTS_DIR)/6_dpl.def

handoff-bad: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/sdc_func.reference
	@mkdir -p $(HANDOFF_BAD)
	$(call expect_failure,$(HANDOFF_BAD)/unrouted.log,\
	    EXTRACT_DEF=$(HANDOFF_PLACED_DEF) EXTRACT_SPEF=$(HANDOFF_BAD)/unrouted.spef \
	    $(EXTRACT_RUN) flow/extract.tcl,extraction,has no routed nets)
	$(call expect_failure,$(HANDOFF_BAD)/no_keepout.log,\
	    $(PYTHON) flow/handoff_lef.py --raw $(HANDOFF_WORK)/abstract.lef --tech $(TECH_LEF) --plan flow/settings.tcl \
	        --source $(HANDOFF_SRC) --out $(HANDOFF_BAD)/no_keepout.lef,LEF keep-out cut,no plan_keepout)
	@$(PYTHON) flow/handoff_bad.py lef-keepout $(HANDOFF_TOP).lef $(HANDOFF_BAD)/keepout.lef --plan $(HANDOFF_PLAN)
	$(call expect_failure,$(HANDOFF_BAD)/keepout.log,\
	    $(call handoff_lef_check,$(HANDOFF_BAD)/keepout.lef),LEF keep-out,reaches into the keep-out)
	@$(PYTHON) flow/handoff_bad.py lef-pin $(HANDOFF_TOP).lef $(HANDOFF_BAD)/pin.lef
	$(call expect_failure,$(HANDOFF_BAD)/pin.log,\
	    $(call handoff_lef_check,$(HANDOFF_BAD)/pin.lef),LEF pin,lies outside the die)
	@$(PYTHON) flow/handoff_bad.py sdc-output $(HANDOFF_TOP)_func.sdc $(HANDOFF_BAD)/output.sdc
	$(call expect_failure,$(HANDOFF_BAD)/output.log,\
	    $(call handoff_sdc_figures,$(HANDOFF_BAD)/output.sdc,$(HANDOFF_BAD)/output.figures,$(STA) -no_init -exit) && \
	    $(call handoff_sdc_check,$(HANDOFF_WORK)/sdc_func.reference,$(HANDOFF_BAD)/output.figures,$(HANDOFF_SDC_TOLERANCE_PS)),SDC readback,\
	    port phase_x\[3\])
	@$(PYTHON) flow/handoff_bad.py liberty-pin $(HANDOFF_TOP)_ff.lib $(HANDOFF_BAD)/pin_ff.lib
	$(call expect_failure,$(HANDOFF_BAD)/liberty_pin.log,\
	    $(call handoff_liberty_check,$(HANDOFF_TOP)_ss.lib $(HANDOFF_TOP)_tt.lib $(HANDOFF_BAD)/pin_ff.lib,$(HANDOFF_BAD)/pin.pins),Liberty pins,\
	    pin phase_valid of the LEF is missing)
	@$(PYTHON) flow/handoff_bad.py liberty-slow $(HANDOFF_TOP)_ss.lib $(HANDOFF_BAD)/slow_ff.lib
	$(call expect_failure,$(HANDOFF_BAD)/liberty_slow.log,\
	    $(call handoff_liberty_check,$(HANDOFF_TOP)_ss.lib $(HANDOFF_TOP)_tt.lib $(HANDOFF_BAD)/slow_ff.lib,$(HANDOFF_BAD)/slow.pins),Liberty corners,\
	    not below)
	@$(PYTHON) flow/handoff_bad.py liberty-cut $(HANDOFF_TOP)_ff.lib $(HANDOFF_BAD)/cut_ff.lib
	$(call expect_failure,$(HANDOFF_BAD)/liberty_cut.log,\
	    $(call handoff_liberty_check,$(HANDOFF_TOP)_ss.lib $(HANDOFF_TOP)_tt.lib $(HANDOFF_BAD)/cut_ff.lib,$(HANDOFF_BAD)/cut.pins),Liberty readback,\
	    syntax error)
	@$(PYTHON) flow/handoff_bad.py liberty-scan $(HANDOFF_TOP)_shift_ff.lib $(HANDOFF_BAD)/scan_shift_ff.lib
	$(call expect_failure,$(HANDOFF_BAD)/liberty_scan.log,\
	    $(call handoff_liberty_check,$(HANDOFF_TOP)_shift_ss.lib $(HANDOFF_TOP)_shift_tt.lib $(HANDOFF_BAD)/scan_shift_ff.lib,$(HANDOFF_BAD)/scan.pins,,$(HANDOFF_SHIFT_CHECKED)),Liberty shift arcs,\
	    input scan_in\[0\] has no setup arc)
	@$(PYTHON) flow/handoff_bad.py liberty-enable $(HANDOFF_TOP)_shift_ff.lib $(HANDOFF_BAD)/enable_shift_ff.lib
	$(call expect_failure,$(HANDOFF_BAD)/liberty_enable.log,\
	    $(call handoff_liberty_check,$(HANDOFF_TOP)_shift_ss.lib $(HANDOFF_TOP)_shift_tt.lib $(HANDOFF_BAD)/enable_shift_ff.lib,$(HANDOFF_BAD)/enable.pins,,$(HANDOFF_SHIFT_CHECKED)),Liberty scan_en arcs,\
	    input scan_en has no setup arc)
	@$(PYTHON) flow/handoff_bad.py netlist-filler $(HANDOFF_TOP).v $(HANDOFF_BAD)/filler.v
	$(call expect_failure,$(HANDOFF_BAD)/filler.log,\
	    $(call handoff_netlist_check,$(HANDOFF_BAD)/filler.v),netlist,is a physical cell)
