# ============================================================================
# revb.mk : revision B as a patched copy of the frozen sources
# ============================================================================
# The frozen rtl, tb, model and tests/cases stay as they are. make revb copies
# their working files into build/revb, so that a fault planted in them also
# reaches the copy, applies the patches of eco/revb in order, writes the
# cases that the patches change and the copy's design descriptions.

REVB_DIR      := build/revb
REVB_CHECK    := $(REVB_DIR)/check
REVB_SOURCES  := rtl tb model tests/cases
REVB_PATCHES  := $(addprefix eco/revb/,rtl.patch model.patch cases.patch bench.patch)
REVB_CASES    := wrap_sat window_limits
COMPACT_SETTINGS := flow/compact/settings.tcl

.PHONY: revb revb_cases_check revb_bad revb_cases_bad

# Copies folder $(1) into $(2) and patches the copy. A hunk must match its
# context exactly, so a changed frozen line next to a patched one stops it.
revb_copy = rm -rf $(2) && mkdir -p $(2) && tar -C $(1) -cf - $(REVB_SOURCES) | tar -C $(2) -xf - && \
            for patch in $(REVB_PATCHES); do \
                patch -d $(2) -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
                    -i $(CURDIR)/$$patch || { echo "revb: $$patch does not apply to $(1)"; exit 1; }; \
            done

revb:
	@$(call revb_copy,.,$(REVB_DIR))
	$(PYTHON) $(REVB_DIR)/model/cdr_model.py --self-test
	$(PYTHON) $(REVB_DIR)/model/gen_cases.py --lanes $(LANES) $(addprefix --case ,$(REVB_CASES)) \
	    --out $(REVB_DIR)/tests/cases
	$(PYTHON) eco/revb/design.py --copy $(REVB_DIR) --out $(REVB_DIR)/design.json
	$(PYTHON) eco/revb/design.py --copy $(REVB_DIR) --flow-config $(COMPACT_SETTINGS) \
	    --out $(REVB_DIR)/design_compact.json
	$(PYTHON) scripts/grade_design.py --base $(REVB_DIR)/design.json \
	    --period-ns $(GRADE_PERIOD_NS_capers_cdr_fast) --out $(REVB_DIR)/design_fast.json

# The patched model must write every case of the copy, the frozen ones that
# revision B leaves alone included.
revb_cases_check: revb
	@rm -rf $(REVB_CHECK)/cases
	$(PYTHON) $(REVB_DIR)/model/gen_cases.py --lanes $(LANES) --out $(REVB_CHECK)/cases
	@if $(call cases_compare,$(REVB_CHECK)/cases,$(REVB_DIR)/tests/cases); then \
	    echo "revb_cases_check: the copy's cases are the patched model's output"; \
	else \
	    echo "revb_cases_check: the copy's cases differ from the patched model's output"; exit 1; \
	fi

# The copy must stop on a frozen line changed where a patch applies.
revb_bad:
	@rm -rf $(REVB_CHECK)/bad
	@mkdir -p $(REVB_CHECK)/bad/frozen
	@tar -cf - $(REVB_SOURCES) | tar -C $(REVB_CHECK)/bad/frozen -xf -
	@sed -i -e 's/= loop_sat | pol_sat;/= pol_sat | loop_sat;/' $(REVB_CHECK)/bad/frozen/rtl/cdr_cdc.sv
	$(call expect_failure,$(REVB_CHECK)/bad/copy.log,\
	    $(call revb_copy,$(REVB_CHECK)/bad/frozen,$(REVB_CHECK)/bad/copy),revb_bad,rtl.patch does not apply)

# The case comparison must refuse a copy with one changed line.
revb_cases_bad: revb_cases_check
	@rm -rf $(REVB_CHECK)/bad_cases
	@mkdir -p $(REVB_CHECK)/bad_cases
	@cp -R $(REVB_DIR)/tests/cases $(REVB_CHECK)/bad_cases/copy
	@sed -i -e 's/^LAT /LAT 1/' $(REVB_CHECK)/bad_cases/copy/wrap_sat.exp
	$(call expect_failure,$(REVB_CHECK)/bad_cases/compare.log,\
	    $(call cases_compare,$(REVB_CHECK)/cases,$(REVB_CHECK)/bad_cases/copy),revb_cases_bad,wrap_sat.exp .*differ)
