# ============================================================================
# mutant_proofs.mk : equivalence proofs of the surviving mutants
# ============================================================================
# Included by the Makefile after tools.mk, whose variables it takes.

PROOF_DIR      ?= build/mutant_proofs
PROOF_SOURCES  := tests/mutants
PROOF_BUDGET_S ?= 600

CONTEXT_TOP    := pol_loop_context
CONTEXT_RTL    := rtl/cdr_pkg.sv rtl/cdr_clock_gate.sv rtl/cdr_bin_input.sv rtl/cdr_pol_loop.sv
CONTEXT_FILES   = $(addprefix $(1)/,$(notdir $(CONTEXT_RTL))) $(PROOF_SOURCES)/$(CONTEXT_TOP).sv

# Context synthesis and reference: $(1) folder of the RTL, $(2) output.
# Synthesis is flat, from the same cells, with each register's polarity kept.
CONTEXT_SYNTH     = $(SYNTH_TOOL) --top $(CONTEXT_TOP) $(foreach lib,$(SYNTH_CELL_LIBS),--lib $(lib)) \
                    $(foreach cell,$(SYNTH_DONT_USE),--dont-use '$(cell)') --same-polarity \
                    --threads $(THREADS) --stages $(dir $(2))stages -o $(2) $(call CONTEXT_FILES,$(1))
CONTEXT_REFERENCE = $(SYNTH_TOOL) ref --top $(CONTEXT_TOP) $(foreach lib,$(SYNTH_CELL_LIBS),--lib $(lib)) \
                    --findings $(2).findings -o $(2) $(call CONTEXT_FILES,$(1))

.PHONY: mutant_proofs mutant_proofs_bad_input \
        mutant_proof_21 mutant_proof_25 mutant_proof_21_control mutant_proof_25_control

mutant_proofs: mutant_proof_21 mutant_proof_25

# Each control changes an output, so its proof must end in a difference.
mutant_proofs_bad_input: mutant_proof_21_control mutant_proof_25_control
	@rm -rf $(PROOF_DIR)/moved
	@mkdir -p $(PROOF_DIR)/moved/rtl
	@cp design.json $(PROOF_DIR)/moved/
	@cp rtl/*.sv $(PROOF_DIR)/moved/rtl/
	@sed -i '1i // moved' $(PROOF_DIR)/moved/rtl/cdr_pol_loop.sv
	@if $(PYTHON) $(PROOF_SOURCES)/mutate.py --root $(PROOF_DIR)/moved 25 $(PROOF_DIR)/moved/out; then \
	    echo "mutant_proofs_bad_input: a mutant was written on a moved line"; exit 1; \
	else \
	    echo "mutant_proofs_bad_input: the moved line was refused, as it must be"; \
	fi

mutant_proof_21:         PROOF_EXIT = 0
mutant_proof_25:         PROOF_EXIT = 0
mutant_proof_21_control: PROOF_EXIT = 1
mutant_proof_25_control: PROOF_EXIT = 1

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# Whole block: $(1) mutant. The mutated RTL goes through the project's own
# synthesis script, and the reference is the unchanged RTL.
define prepare_block
	@rm -rf $(PROOF_DIR)/$(1)
	@mkdir -p $(PROOF_DIR)/$(1)/synth $(PROOF_DIR)/$(1)/run/in
	$(PYTHON) $(PROOF_SOURCES)/mutate.py $(1) $(PROOF_DIR)/$(1)/rtl
	SYNTH_RTL="$(addprefix $(PROOF_DIR)/$(1)/rtl/,$(notdir $(RTL_FILES)))" \
	SYNTH_NETLIST=$(PROOF_DIR)/$(1)/synth/netlist.v SYNTH_REPORTS=$(PROOF_DIR)/$(1)/synth \
	SYNTH_STAGES=$(PROOF_DIR)/$(1)/synth/stages \
	    $(SYNTH_RUN) > $(PROOF_DIR)/$(1)/synth.log 2>&1
	$(PYTHON) scripts/remove_ports.py --top $(DESIGN_TOP) $(PROOF_DIR)/$(1)/synth/netlist.v \
	    $(PROOF_DIR)/$(1)/run/in/netlist.v $(SCAN_OUTPUTS)
	$(call EQUIV_REFERENCE,$(PROOF_DIR)/$(1)/run/in/reference.v) > $(PROOF_DIR)/$(1)/reference.log 2>&1
	cp -R $(PROOF_DIR)/$(1)/synth/stages $(PROOF_DIR)/$(1)/run/in/stages
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(LAYOUT_LIBS)))|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET_S@|$(PROOF_BUDGET_S)|' \
	    tools/mutant21.yaml > $(PROOF_DIR)/$(1)/run/job.yaml
endef

# Bin input and polarization loop: $(1) mutant
define prepare_context
	@rm -rf $(PROOF_DIR)/$(1)
	@mkdir -p $(PROOF_DIR)/$(1)/synth $(PROOF_DIR)/$(1)/run/in
	$(PYTHON) $(PROOF_SOURCES)/mutate.py $(1) $(PROOF_DIR)/$(1)/rtl
	$(call CONTEXT_SYNTH,$(PROOF_DIR)/$(1)/rtl,$(PROOF_DIR)/$(1)/synth/netlist.v) \
	    > $(PROOF_DIR)/$(1)/synth.log 2>&1
	cp $(PROOF_DIR)/$(1)/synth/netlist.v $(PROOF_DIR)/$(1)/run/in/netlist.v
	$(call CONTEXT_REFERENCE,rtl,$(PROOF_DIR)/$(1)/run/in/reference.v) > $(PROOF_DIR)/$(1)/reference.log 2>&1
	cp -R $(PROOF_DIR)/$(1)/synth/stages $(PROOF_DIR)/$(1)/run/in/stages
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(SYNTH_CELL_LIBS)))|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET_S@|$(PROOF_BUDGET_S)|' \
	    tools/mutant25.yaml > $(PROOF_DIR)/$(1)/run/job.yaml
endef

# $(1) mutant; the target's PROOF_EXIT is the exit that passes
define prove
	@start=$$(date +%s); \
	( $(call EQUIV_PROVE,$(PROOF_DIR)/$(1)/run) ) > $(PROOF_DIR)/$(1)/run/run.log 2>&1; status=$$?; \
	tail -n 1 $(PROOF_DIR)/$(1)/run/run.log; \
	echo "mutant $(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne $(PROOF_EXIT) ]; then echo "mutant $(1): exit $(PROOF_EXIT) was needed"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
mutant_proof_21 mutant_proof_21_control:
	$(call prepare_block,$(@:mutant_proof_%=%))
	$(call prove,$(@:mutant_proof_%=%))

mutant_proof_25 mutant_proof_25_control:
	$(call prepare_context,$(@:mutant_proof_%=%))
	$(call prove,$(@:mutant_proof_%=%))
