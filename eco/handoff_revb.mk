# ============================================================================
# handoff_revb.mk : hand-off views of revision B
# ============================================================================
# Revision B's views are made by revision A's recipe in flow/handoff.mk, run
# again on the metal-only ECO's layout with the folders below.

.PHONY: handoff_revb handoff_revb-commit handoff_revb-bad revb_lef_equal revb_lef_equal_bad

HANDOFF_REVB_SRC    := build/$(GRADE)_revb
HANDOFF_REVB_DIR    := build/handoff/$(GRADE)_revb
HANDOFF_REVB_COMMIT := $(GRADE_HANDOFF_$(GRADE))/revb
HANDOFF_REVB_TOP    := $(HANDOFF_REVB_DIR)/$(DESIGN_TOP)
HANDOFF_REVB_WORK   := $(HANDOFF_REVB_DIR)/work
HANDOFF_REVB_BAD    := $(HANDOFF_REVB_WORK)/revb_bad
HANDOFF_REVB_MASKS  := $(HANDOFF_REVB_TOP)_masks.rpt
HANDOFF_REVB_LEF    := $(GRADE_HANDOFF_$(GRADE))/$(DESIGN_TOP).lef
HANDOFF_REVB_MODELS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REVB_TOP)_$(corner).lib $(HANDOFF_REVB_TOP)_shift_$(corner).lib)

HANDOFF_REVB_MAKE    = $(MAKE) --no-print-directory GRADE=$(GRADE) HANDOFF_SRC=$(HANDOFF_REVB_SRC) \
                       HANDOFF_DIR=$(HANDOFF_REVB_DIR) HANDOFF_COMMIT=$(HANDOFF_REVB_COMMIT)

# Layer digests of the ECO's start and result, written by make metal
HANDOFF_REVB_START_DIGEST  := $(HANDOFF_REVB_SRC)/eco/start_digest.json
HANDOFF_REVB_RESULT_DIGEST := $(HANDOFF_REVB_SRC)/eco/digest.json

# ----------------------------------------------------------------------------
# Checks shared by the views and their bad copies
# ----------------------------------------------------------------------------
# A model run must read the kit's cell libraries of its own corner and no
# other, since a second corner changes the model's clock-to-output. The
# libraries are found by their names in the run's log: $(1) log, $(2) corner
handoff_revb_corner_check = loaded=$$(grep -oE 'VT_(SS|TT|FF)_nldm' $(1) | sort -u | tr '\n' ' '); \
    if [ "$$loaded" = "VT_$(call handoff_upper,$(2))_nldm " ]; then \
        echo "handoff_revb: $(notdir $(1)) read the $(2) libraries alone"; \
    else \
        echo "handoff_revb: $(1) read $${loaded:-no kit library}, not the $(2) corner alone"; exit 1; \
    fi

# Prints the first differing line: $(1) reference LEF, $(2) LEF
revb_lef_compare = status=0; found=$$(cmp $(1) $(2) 2>&1) || status=$$?; \
    if [ $$status -eq 0 ]; then echo "revb_lef_equal: $(2) equals $(1) byte for byte"; exit 0; fi; \
    echo "$$found"; \
    line=$$(echo "$$found" | sed -n 's/.* line \([0-9][0-9]*\).*/\1/p'); \
    if [ -n "$$line" ]; then \
        echo "revb_lef_equal: line $$line differs"; \
        echo "  $(1): $$(sed -n "$${line}p" $(1))"; \
        echo "  $(2): $$(sed -n "$${line}p" $(2))"; \
    fi; \
    echo "revb_lef_equal: $(2) differs from $(1)"; exit 1

# $(1) start digest, $(2) result digest, $(3) report
mask_list_run = $(PYTHON) scripts/mask_list.py --start $(1) --result $(2) --out $(3)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
handoff_revb:
	$(HANDOFF_REVB_MAKE) handoff
	@$(foreach corner,$(HANDOFF_CORNERS),$(foreach run,model model_shift,\
	    $(call handoff_revb_corner_check,$(HANDOFF_REVB_WORK)/logs/$(run)_$(corner).log,$(corner));))
	$(call run_logged,$(HANDOFF_REVB_WORK)/logs/masks.log,rm -f $(HANDOFF_REVB_MASKS) && \
	    $(call mask_list_run,$(HANDOFF_REVB_START_DIGEST),$(HANDOFF_REVB_RESULT_DIGEST),$(HANDOFF_REVB_MASKS)),^mask_list)
	@cat $(HANDOFF_REVB_MASKS)

# ----------------------------------------------------------------------------
# LEF against revision A
# ----------------------------------------------------------------------------
# The ECO moves no pin and changes neither the outline nor the keep-out, so
# revision B's abstract must be revision A's committed one.
revb_lef_equal: handoff_revb
	@$(call revb_lef_compare,$(HANDOFF_REVB_LEF),$(HANDOFF_REVB_TOP).lef)

# The comparison must refuse a copy of revision A's LEF with one signal pin
# rectangle moved east by one manufacturing grid step (1 nm), and show the
# moved rectangle as the first differing line.
revb_lef_equal_bad:
	@mkdir -p $(HANDOFF_REVB_BAD)
	@awk '/^  PIN / { signal = ($$2 != "VDD" && $$2 != "VSS") } \
	      signal && !moved && $$1 == "RECT" { \
	          $$0 = sprintf("        RECT  %s %s %s %s ;", $$2 + 0.001, $$3, $$4 + 0.001, $$5); moved = 1 } { print }' \
	    $(HANDOFF_REVB_LEF) > $(HANDOFF_REVB_BAD)/pin_moved.lef
	$(call expect_failure,$(HANDOFF_REVB_BAD)/lef_equal.log,\
	    $(call revb_lef_compare,$(HANDOFF_REVB_LEF),$(HANDOFF_REVB_BAD)/pin_moved.lef),revb_lef_equal_bad,pin_moved.lef: +RECT)

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# Only the timing models are committed. The committed LEF of revision A
# stands for both revisions, and the sign-off holds revision B's to it.
handoff_revb-commit: handoff_revb
	@mkdir -p $(HANDOFF_REVB_COMMIT)
	cp $(HANDOFF_REVB_MODELS) $(HANDOFF_REVB_COMMIT)/
	@echo "handoff_revb-commit: timing models of $(HANDOFF_REVB_SRC) copied to $(HANDOFF_REVB_COMMIT)/"

# ----------------------------------------------------------------------------
# Each check refuses a damaged view
# ----------------------------------------------------------------------------
# Revision A's bad copies, then a model run that read a second corner, and
# result digests with a layer missing, with M1 changed as well, with a cell
# layer changed and cut short.
handoff_revb_bad_json = $(HANDOFF_REVB_BAD)/$(1).json

# $(1) name of the damaged result digest, $(2) Python statement on its layers
handoff_revb_bad_digest = $(PYTHON) -c 'import json, sys; digest = json.load(open(sys.argv[1])); layers = digest["layers"]; $(2); \
                              json.dump(digest, open(sys.argv[2], "w"), indent=1)' \
                              $(HANDOFF_REVB_RESULT_DIGEST) $(call handoff_revb_bad_json,$(1))

# $(1) name of the damaged result digest
handoff_revb_bad_masks  = $(call mask_list_run,$(HANDOFF_REVB_START_DIGEST),$(call handoff_revb_bad_json,$(1)),$(HANDOFF_REVB_BAD)/$(1).rpt)

handoff_revb-bad: handoff_revb
	$(HANDOFF_REVB_MAKE) handoff-bad
	@mkdir -p $(HANDOFF_REVB_BAD)
	@sed '0,/VT_FF_nldm/s//VT_SS_nldm/' $(HANDOFF_REVB_WORK)/logs/model_ff.log > $(HANDOFF_REVB_BAD)/model_ff.log
	$(call expect_failure,$(HANDOFF_REVB_BAD)/corner.log,\
	    $(call handoff_revb_corner_check,$(HANDOFF_REVB_BAD)/model_ff.log,ff),model corners,not the ff corner alone)
	@$(call handoff_revb_bad_digest,m7_missing,del layers["70/0"])
	$(call expect_failure,$(HANDOFF_REVB_BAD)/m7_missing.log,$(call handoff_revb_bad_masks,m7_missing),mask list missing layer,\
	    layer 70/0 M7 is only in the start digest)
	@$(call handoff_revb_bad_digest,m1_changed,layers["19/0"]["digest"] = "0" * 64)
	$(call run_logged,$(HANDOFF_REVB_BAD)/m1_changed.log,$(call handoff_revb_bad_masks,m1_changed),^mask_list)
	@if sed -n '/^Unchanged/,$$p' $(HANDOFF_REVB_MASKS) | grep -q -E '^19/0 +M1 ' && \
	    sed -n '/^Changed/,/^$$/p' $(HANDOFF_REVB_BAD)/m1_changed.rpt | grep -E '^19/0 +M1 '; then \
	    echo "mask list extra layer: M1 is listed as changed, as it must be"; \
	else \
	    echo "mask list extra layer: M1 is not listed as changed in $(HANDOFF_REVB_BAD)/m1_changed.rpt"; exit 1; \
	fi
	@$(call handoff_revb_bad_digest,active_changed,layers["11/0"]["digest"] = "0" * 32)
	$(call expect_failure,$(HANDOFF_REVB_BAD)/active_changed.log,$(call handoff_revb_bad_masks,active_changed),mask list cell layer,\
	    layer 11/0 Active drawing changed and is not a metal or via layer)
	@head -c 4000 $(HANDOFF_REVB_RESULT_DIGEST) > $(call handoff_revb_bad_json,cut_short)
	$(call expect_failure,$(HANDOFF_REVB_BAD)/cut_short.log,$(call handoff_revb_bad_masks,cut_short),mask list unreadable digest,\
	    is not a layer digest)
