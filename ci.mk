# ============================================================================
# ci.mk : checks that every landing must pass
# ============================================================================

CI_DIR         := build/ci/$(GRADE)
SIGNOFF        ?= signoff
SIGNOFF_CONFIG ?= signoff/$(GRADE).toml
SCAN_OUTPUTS   := scan_out

# CI_MUTANTS=1 adds the mutant run after the bench.
CI_MUTANTS     ?= 1

CI_STEPS       := cases post_reset function $(if $(filter 1,$(CI_MUTANTS)),mutants) revb scan place equivalence early check \
                  grades fast_place fast_equivalence fast_early fast_check compact_place compact_check \
                  lp lp_place lp_equivalence lp_early lp_check

# The other configurations' limits are held to the lock, and the fast grade
# is placed, checked and proved like the released one.
CI_LOCKED      := capers_cdr_leak capers_cdr_fast capers_cdr_fast_leak capers_cdr_fast_revb \
                  capers_cdr_compact capers_cdr_compact_leak capers_cdr_lp_leak
CI_FAST        := capers_cdr_fast

.PHONY: ci ci_function ci_mutants ci_scan ci_place ci_equivalence ci_early ci_check \
        ci_grades ci_fast_place ci_fast_equivalence ci_fast_early ci_fast_check ci_revb \
        ci_compact_place ci_compact_early ci_compact_check ci_lp ci_lp_place ci_lp_equivalence ci_lp_early ci_lp_check \
        equivalence equivalence_bad_input grade_designs_bad

# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------
# The steps run in order and the first failure ends the run.
ci:
	+@passed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory ci_$$step; then \
	        passed=$$((passed + 1)); \
	        echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        echo "ci: $$step failed after $$(( $$(date +%s) - start )) s"; \
	        echo "ci: $$passed passed, 1 failed"; \
	        exit 1; \
	    fi; \
	done; \
	if [ "$(CI_MUTANTS)" = 1 ]; then \
	    echo "ci: $$passed passed, 0 failed"; \
	else \
	    echo "ci: mutants not run (CI_MUTANTS=1 adds them)"; \
	    echo "ci: $$passed passed, 0 failed, 1 skipped"; \
	fi

# ----------------------------------------------------------------------------
# Model cases
# ----------------------------------------------------------------------------
.PHONY: ci_cases

ci_cases: cases_check cases_check_bad

# ----------------------------------------------------------------------------
# Posted writes ended by a core reset
# ----------------------------------------------------------------------------
.PHONY: ci_post_reset

ci_post_reset: post_reset_check post_reset_check_bad

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# A partial run passes on PARTIAL or OPEN with exit 0. OPEN means that every
# failure stands on a pending list.
define signoff_step
	@mkdir -p $(CI_DIR)
	@status=0; \
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_CONFIG) $(1) --out $(2) > $(2).log 2>&1 || status=$$?; \
	cat $(2).log; \
	verdict=$$(grep '^SIGNOFF ' $(2).log | tail -n 1 | cut -d ' ' -f 1-2); \
	case "$$status $$verdict" in \
	    "0 SIGNOFF PARTIAL" | "0 SIGNOFF OPEN") ;; \
	    *) echo "$(notdir $(2)): sign-off gave exit $$status and '$$verdict'"; exit 1 ;; \
	esac
endef

CI_FUNCTION    := lock,design,bench,coverage,faults

ci_function:
	$(call signoff_step,--only $(CI_FUNCTION),$(CI_DIR)/function)

ci_mutants:
	$(call signoff_step,--only mutants,$(CI_DIR)/mutants)

ci_early: place
	$(call signoff_step,--early $(RESULTS_DIR)/6_dpl.def,$(CI_DIR)/early)

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------
# The patched copy is made again from the working files and must refuse a
# frozen source with a changed line. The bench of revision B runs at the
# 1.125 GHz grade alone, and the other grade's configuration is held to the
# lock with the speed grades below.
CI_REVB        := capers_cdr_revb

ci_revb: revb revb_bad
	+@$(MAKE) --no-print-directory CI_DIR=$(CI_DIR) SIGNOFF_CONFIG=signoff/$(CI_REVB).toml \
	    CI_SIGNOFF_ONLY=lock,design,bench CI_SIGNOFF_OUT=$(CI_DIR)/$(CI_REVB) ci_signoff_only

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# The fast grade's design description must be design.json at its period, and
# the check must refuse a copy that differs elsewhere.
ci_grades: grade_designs_check grade_designs_bad
	+@for config in $(CI_LOCKED); do \
	    $(MAKE) --no-print-directory CI_DIR=$(CI_DIR) SIGNOFF_CONFIG=signoff/$$config.toml \
	        CI_SIGNOFF_ONLY=lock CI_SIGNOFF_OUT=$(CI_DIR)/lock_$$config ci_signoff_only || exit 1; \
	done

ci_signoff_only:
	$(call signoff_step,--only $(CI_SIGNOFF_ONLY),$(CI_SIGNOFF_OUT))

grade_designs_bad:
	@mkdir -p $(CI_DIR)/bad
	@sed -e 's|"rtl/cdr_tone.sv",||' $(GRADE_DESIGN_capers_cdr_fast) > $(CI_DIR)/bad/design_fast.json
	$(call expect_failure,$(CI_DIR)/bad/grade_design.log,\
	    $(PYTHON) scripts/grade_design.py --check --period-ns $(GRADE_PERIOD_NS_capers_cdr_fast) \
	        --out $(CI_DIR)/bad/design_fast.json,grade_designs_bad,differs from design.json)

$(addprefix ci_fast_,place equivalence early check): ci_fast_%:
	+@$(MAKE) --no-print-directory GRADE=$(CI_FAST) ci_$*

# The derivatives build revision B's copy, which ci_revb writes, and the
# low-power one the copy that make lp writes from it. Each placed design is
# also held to its footprint. The compact's early sign-off is left out to
# keep CI under 30 minutes with the low-power derivative's steps, since its
# stage files are the low-power derivative's too, but for the tree stage,
# which the early run does not reach.
$(addprefix ci_compact_,place early check): ci_compact_%: revb
	+@$(MAKE) --no-print-directory GRADE=$(COMPACT) ci_$*
	+@$(if $(filter check,$*),$(MAKE) --no-print-directory GRADE=$(COMPACT) OWN_STAGE=place footprint_check footprint_check_bad)

# The locked bench and the access check on the low-power derivative's RTL,
# and the copy's refusal of a changed line of revision B's copy. The access
# check's bad inputs run in make signoff.
ci_lp: revb
	+@$(MAKE) --no-print-directory lp lp_bad
	+@$(MAKE) --no-print-directory access_check
	+@$(MAKE) --no-print-directory GRADE=$(LP) CI_DIR=build/ci/$(LP) SIGNOFF_CONFIG=signoff/$(LP).toml \
	    CI_SIGNOFF_ONLY=lock,design,bench CI_SIGNOFF_OUT=build/ci/$(LP)/function ci_signoff_only

$(addprefix ci_lp_,place equivalence early check): ci_lp_%: revb
	+@$(MAKE) --no-print-directory lp
	+@$(MAKE) --no-print-directory GRADE=$(LP) ci_$*
	+@$(if $(filter check,$*),$(MAKE) --no-print-directory GRADE=$(LP) OWN_STAGE=place footprint_check footprint_check_bad)

# ----------------------------------------------------------------------------
# Flow and layout check
# ----------------------------------------------------------------------------
ci_scan: scan

ci_place: place

ci_check: check

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
# Only the stitched netlist has scan outputs, so a copy without them is
# compared with a reference that also lacks them.
EQUIV_DIR      := $(CI_DIR)/equivalence
EQUIV_NETLIST  ?= $(RESULTS_DIR)/6_dpl.v

ci_equivalence: equivalence

equivalence: place
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@test -d $(SYNTH_STAGES) || { echo "equivalence: no synthesis stages in $(SYNTH_STAGES)"; exit 1; }
	$(PYTHON) scripts/remove_ports.py --top $(DESIGN_TOP) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(SCAN_OUTPUTS)
	@$(call EQUIV_REFERENCE,$(EQUIV_DIR)/in/reference.v) > $(EQUIV_DIR)/reference.log 2>&1 || \
	    { cat $(EQUIV_DIR)/reference.log; echo "equivalence: no reference"; exit 1; }
	@cp -R $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	@$(call EQUIV_JOB,$(EQUIV_DIR)/job.yaml)
	@start=$$(date +%s); \
	if ( $(call EQUIV_PROVE,$(EQUIV_DIR)) ) > $(EQUIV_DIR)/run.log 2>&1; then \
	    tail -n 1 $(EQUIV_DIR)/run.log; \
	    echo "equivalence: $(notdir $(EQUIV_NETLIST)) proved equal to the RTL in $$(( $$(date +%s) - start )) s"; \
	else \
	    status=$$?; tail -n 20 $(EQUIV_DIR)/run.log; \
	    echo "equivalence: $(notdir $(EQUIV_NETLIST)) not proved (exit $$status)"; exit 1; \
	fi

# The proof must fail on a netlist with one gate changed.
equivalence_bad_input: equivalence
	@rm -rf $(CI_DIR)/bad_equivalence
	@cp -R $(EQUIV_DIR) $(CI_DIR)/bad_equivalence
	@sed -i -e '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(CI_DIR)/bad_equivalence/in/netlist.v
	@if ( $(call EQUIV_PROVE,$(CI_DIR)/bad_equivalence) ) > $(CI_DIR)/bad_equivalence/run.log 2>&1; then \
	    echo "equivalence_bad_input: a netlist with an AND2 turned into an OR2 was proved equal"; exit 1; \
	else \
	    status=$$?; tail -n 1 $(CI_DIR)/bad_equivalence/run.log; \
	    if [ $$status -ne 1 ]; then echo "equivalence_bad_input: exit $$status, not a difference"; exit 1; fi; \
	    echo "equivalence_bad_input: the changed netlist was refused, as it must be"; \
	fi
