# ============================================================================
# footprint.mk : compact footprint against its derivation and the released LEF
# ============================================================================
# Included by the Makefile after scripts/own_checks.mk, whose run_logged,
# expect_failure and need_file it calls. The check reads a layout and never
# rebuilds it.

.PHONY: footprint_check footprint_check_bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The outline is derived again from the synthesized netlist, so the check
# never compares the derivative with a view written from itself. The
# hand-off LEF is made from the leakage ECO, so it is read with that stage.
FOOTPRINT_DEF     ?= $(OWN_DEF)
FOOTPRINT_LEF     ?= $(if $(filter leak,$(OWN_STAGE)),$(HANDOFF_TOP).lef)
FOOTPRINT_OUT     ?= build/footprint/$(GRADE)/$(OWN_STAGE)
FOOTPRINT_NETLIST ?= $(RESULTS_DIR)/1_synth.v
FOOTPRINT_TABLE   ?= flow/compact/pin_table.csv
FOOTPRINT_BAD     := $(FOOTPRINT_OUT)/bad

# $(1) DEF, $(2) report, $(3) block LEF or nothing
footprint_check_run = $(PYTHON) scripts/footprint_check.py --def $(1) $(if $(3),--lef $(3)) \
                          --netlist $(FOOTPRINT_NETLIST) --lefs "$(CELL_LEFS) $(MACRO_LEFS)" \
                          --settings flow/settings.tcl --released $(FOOTPRINT_REFERENCE) \
                          --pin-table $(FOOTPRINT_TABLE) --report $(2)

ifneq ($(filter $(GRADE),$(COMPACT_FAMILY)),)
own_checks: footprint_check
own_checks_bad: footprint_check_bad
endif

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
footprint_check:
	$(call need_file,$(FOOTPRINT_DEF))
	$(if $(FOOTPRINT_LEF),$(call need_file,$(FOOTPRINT_LEF)))
	$(call run_logged,$(FOOTPRINT_OUT)/footprint_check.log,\
	    $(call footprint_check_run,$(FOOTPRINT_DEF),$(FOOTPRINT_OUT)/footprint_check.rpt,$(FOOTPRINT_LEF)),.)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A keep-out of 0.2 W by 0.25 H of the compact outline is smaller than the
# monitor's space, and must be refused for that alone.
footprint_check_bad:
	$(call need_file,$(FOOTPRINT_DEF))
	@$(PYTHON) scripts/make_bad_inputs.py def-keepout $(FOOTPRINT_DEF) $(FOOTPRINT_BAD)/keepout.def
	$(call expect_failure,$(FOOTPRINT_BAD)/keepout.log,\
	    $(call footprint_check_run,$(FOOTPRINT_BAD)/keepout.def,$(FOOTPRINT_BAD)/keepout.rpt),footprint keep-out of 0.2 W by 0.25 H,^def keep-out: .* is under the released)
	@$(PYTHON) scripts/make_bad_inputs.py def-pin $(FOOTPRINT_DEF) $(FOOTPRINT_BAD)/pin.def --lefs "$(TECH_LEF)"
	$(call expect_failure,$(FOOTPRINT_BAD)/pin.log,\
	    $(call footprint_check_run,$(FOOTPRINT_BAD)/pin.def,$(FOOTPRINT_BAD)/pin.rpt),footprint pin off its table offset,^def pin offsets: phase_valid at .* table)
	@$(PYTHON) scripts/make_bad_inputs.py def-swap $(FOOTPRINT_DEF) $(FOOTPRINT_BAD)/swap.def
	$(call expect_failure,$(FOOTPRINT_BAD)/swap.log,\
	    $(call footprint_check_run,$(FOOTPRINT_BAD)/swap.def,$(FOOTPRINT_BAD)/swap.rpt),footprint pins swapped,^def pin order: west edge has bin_data\[2\] at)
