# ============================================================================
# metal.mk : revision B as a metal-only ECO on the leakage ECO layout
# ============================================================================

.PHONY: metal metal_digest metal_digest_bad metal_synth metal_equivalence metal_equivalence_bad

METAL_START    ?= build/$(GRADE)_leak
METAL_DIR      ?= build/$(GRADE)_revb
METAL_WORK     := $(METAL_DIR)/eco
METAL_LOGS     := $(METAL_DIR)/logs
METAL_DIGEST   := eco/digest/$(GRADE).json
METAL_EQUIV    := $(METAL_DIR)/equivalence
METAL_ROUTING   = $(shell sed -n 's/^set route_signal_layers *//p' flow/settings.tcl)

# The endpoints that the joins lengthen must keep this much setup slack at
# SS, and a plan is tried on the next group out where the nearest does not.
METAL_MARGIN   ?= 60
METAL_PLANS    ?= 3

# Revision B's sources are the patched copy of make revb
REVB_DESIGN     = build/revb/$(notdir $(GRADE_DESIGN))
REVB_RTL_FILES  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REVB_DESIGN)"))["files"]))')
REVB_PACKAGE    = $(filter %/cdr_pkg.sv,$(REVB_RTL_FILES))

DIGEST_RUN      = $(KLAYOUT_PYTHON) scripts/base_digest.py --lyt $(KLAYOUT_TECH) --routing $(METAL_ROUTING)
METAL_LAYOUT    = RESULTS_DIR=$(METAL_DIR) REPORTS_DIR=$(METAL_DIR)/reports METAL_START=$(METAL_START) \
                  METAL_WORK=$(METAL_WORK) METAL_ROUTE_OPTIONS="$(METAL_ROUTE_OPTIONS)"

# Runs one step with its log: $(1) name, $(2) command
define metal_step
	@echo "metal: $(1)"
	@if ! ( $(2) ) > $(METAL_LOGS)/$(1).log 2>&1; then \
	    tail -n 25 $(METAL_LOGS)/$(1).log; echo "metal: $(1) failed"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------
# The start must be the layout that the committed digest was made from, in
# its instances and its base layers, and so must the result.
metal:
	@for file in final.odb final.def final.gds final.v final.spef; do \
	    test -f $(METAL_START)/$$file || { echo "metal: $(METAL_START)/$$file is missing"; exit 1; }; \
	done
	@test -f $(METAL_DIGEST) || { echo "metal: $(METAL_DIGEST) is missing"; exit 1; }
	@test -f $(REVB_DESIGN) || { echo "metal: $(REVB_DESIGN) is missing, make revb writes it"; exit 1; }
	@rm -rf $(METAL_WORK) && mkdir -p $(METAL_WORK) $(METAL_LOGS) $(METAL_DIR)/reports
	$(call metal_step,start_digest,\
	    $(DIGEST_RUN) --def $(METAL_START)/final.def --gds $(METAL_START)/final.gds --all-layers \
	        --out $(METAL_WORK)/start_digest.json --check $(METAL_DIGEST))
	$(call metal_step,query,\
	    $(PYTHON) eco/metal_eco.py query --netlist $(METAL_START)/final.v --def $(METAL_START)/final.def \
	        --libs "$(LAYOUT_LIBS)" --lefs "$(LAYOUT_LEFS)" --package $(REVB_PACKAGE) \
	        --candidates $(METAL_PLANS) --work $(METAL_WORK))
	$(call metal_step,trials,\
	    $(METAL_LAYOUT) METAL_DB=$(METAL_START)/final.odb METAL_SPEF=$(METAL_START)/final.spef \
	        METAL_ITEMS=$(METAL_WORK)/items.txt METAL_TRIALS=$(METAL_WORK)/trials.txt \
	        METAL_OUT=$(METAL_WORK)/trials.rpt METAL_SUMMARY=$(METAL_DIR)/reports/metal_start_corners.rpt \
	        $(LAYOUT_RUN) eco/metal_timing.tcl)
	$(call metal_step,choose,$(PYTHON) eco/metal_eco.py choose --work $(METAL_WORK) --margin $(METAL_MARGIN))
	$(call metal_step,route,$(METAL_LAYOUT) $(LAYOUT_RUN) eco/metal_eco.tcl)
	$(call metal_step,extract,\
	    EXTRACT_DEF=$(METAL_DIR)/final.def EXTRACT_SPEF=$(METAL_DIR)/final.spef $(EXTRACT_RUN) flow/extract.tcl)
	$(call metal_step,timing,\
	    $(METAL_LAYOUT) METAL_DB=$(METAL_DIR)/final.odb METAL_SPEF=$(METAL_DIR)/final.spef \
	        METAL_ITEMS=$(METAL_WORK)/items_after.txt METAL_TRIALS= METAL_OUT=$(METAL_WORK)/after.rpt \
	        METAL_SUMMARY=$(METAL_DIR)/reports/metal_corners.rpt $(LAYOUT_RUN) eco/metal_timing.tcl)
	$(call metal_step,gds,\
	    $(KLAYOUT_PYTHON) flow/gds.py --def $(METAL_DIR)/final.def --lyt $(KLAYOUT_TECH) \
	        --lefs "$(LAYOUT_LEFS)" --gds "$(CELL_GDS)" --allow-empty '$(GDS_ALLOW_EMPTY)' \
	        --out $(METAL_DIR)/final.gds)
	$(call metal_step,digest,\
	    $(DIGEST_RUN) --def $(METAL_DIR)/final.def --gds $(METAL_DIR)/final.gds --all-layers \
	        --out $(METAL_WORK)/digest.json --check $(METAL_DIGEST))
	$(call metal_step,report,\
	    $(PYTHON) eco/metal_eco.py report --work $(METAL_WORK) --grade $(GRADE) \
	        --start-def $(METAL_START)/final.def --def $(METAL_DIR)/final.def \
	        --start-digest $(METAL_WORK)/start_digest.json --digest $(METAL_WORK)/digest.json \
	        --lefs "$(TECH_LEF)" --out $(METAL_DIR)/reports/metal.rpt)
	@cat $(METAL_DIR)/reports/metal.rpt

# ----------------------------------------------------------------------------
# Digest of the start
# ----------------------------------------------------------------------------
# Written from the released leakage ECO layout and committed.
metal_digest:
	$(DIGEST_RUN) --def $(METAL_START)/final.def --gds $(METAL_START)/final.gds --name $(GRADE)_leak \
	    --out $(METAL_DIGEST)

# The check must refuse a start with one cell moved by one site (54 nm).
metal_digest_bad:
	@mkdir -p $(METAL_DIR)/bad
	@awk '!moved && / \+ PLACED \( / { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; moved = 1; break } } \
	      { print }' $(METAL_START)/final.def > $(METAL_DIR)/bad/final.def
	$(call expect_failure,$(METAL_DIR)/bad/digest.log,\
	    $(DIGEST_RUN) --def $(METAL_DIR)/bad/final.def --gds $(METAL_START)/final.gds --check $(METAL_DIGEST),\
	    metal_digest_bad,instances differ in master)

# ----------------------------------------------------------------------------
# Revision B netlist and equivalence
# ----------------------------------------------------------------------------
# Synthesis of the patched copy, by the frozen design's recipe and at the
# grade's period. Its inner stages guide the proof of the ECO's netlist.
metal_synth: export SYNTH_RTL = $(REVB_RTL_FILES)
metal_synth: export SYNTH_NETLIST = $(METAL_DIR)/1_synth.v
metal_synth: export SYNTH_REPORTS = $(METAL_DIR)/reports
metal_synth: export SYNTH_STAGES = $(METAL_DIR)/1_synth_stages
metal_synth:
	@test -f $(REVB_DESIGN) || { echo "metal_synth: $(REVB_DESIGN) is missing, make revb writes it"; exit 1; }
	@mkdir -p $(METAL_LOGS) $(METAL_DIR)/reports
	$(call metal_step,1_synth,$(SYNTH_RUN))

# The ECO's netlist without the scan outputs against revision B's RTL, as
# the equivalence target proves the placed netlist
metal_equivalence: RTL_FILES = $(REVB_RTL_FILES)
metal_equivalence: metal_synth
	@rm -rf $(METAL_EQUIV)
	@mkdir -p $(METAL_EQUIV)/in
	$(PYTHON) scripts/remove_ports.py --top $(DESIGN_TOP) $(METAL_DIR)/final.v $(METAL_EQUIV)/in/netlist.v $(SCAN_OUTPUTS)
	@$(call EQUIV_REFERENCE,$(METAL_EQUIV)/in/reference.v) > $(METAL_EQUIV)/reference.log 2>&1 || \
	    { cat $(METAL_EQUIV)/reference.log; echo "metal_equivalence: no reference"; exit 1; }
	@cp -R $(METAL_DIR)/1_synth_stages $(METAL_EQUIV)/in/stages
	@$(call EQUIV_JOB,$(METAL_EQUIV)/job.yaml)
	@start=$$(date +%s); \
	if ( $(call EQUIV_PROVE,$(METAL_EQUIV)) ) > $(METAL_EQUIV)/run.log 2>&1; then \
	    tail -n 1 $(METAL_EQUIV)/run.log; \
	    echo "metal_equivalence: $(METAL_DIR)/final.v proved equal to revision B's RTL in $$(( $$(date +%s) - start )) s"; \
	else \
	    status=$$?; tail -n 20 $(METAL_EQUIV)/run.log; \
	    echo "metal_equivalence: $(METAL_DIR)/final.v not proved (exit $$status)"; exit 1; \
	fi

# The proof must refuse the start's netlist, which lacks both points, as a
# difference.
metal_equivalence_bad: metal_equivalence
	@rm -rf $(METAL_DIR)/bad/equivalence
	@mkdir -p $(METAL_DIR)/bad
	@cp -R $(METAL_EQUIV) $(METAL_DIR)/bad/equivalence
	$(PYTHON) scripts/remove_ports.py --top $(DESIGN_TOP) $(METAL_START)/final.v \
	    $(METAL_DIR)/bad/equivalence/in/netlist.v $(SCAN_OUTPUTS)
	@if ( $(call EQUIV_PROVE,$(METAL_DIR)/bad/equivalence) ) > $(METAL_DIR)/bad/equivalence/run.log 2>&1; then \
	    echo "metal_equivalence_bad: the start's netlist was proved equal to revision B"; exit 1; \
	else \
	    status=$$?; tail -n 1 $(METAL_DIR)/bad/equivalence/run.log; \
	    if [ $$status -ne 1 ]; then echo "metal_equivalence_bad: exit $$status, not a difference"; exit 1; fi; \
	    echo "metal_equivalence_bad: the start's netlist was refused, as it must be"; \
	fi
