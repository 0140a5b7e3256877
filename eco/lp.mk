# ============================================================================
# lp.mk : the low-power derivative's RTL, a patched copy of revision B's
# ============================================================================
# make lp copies revision B's patched copy from build/revb into build/lp,
# applies the macro clock gating patch of eco/lp and writes the copy's design
# description, which names the compact derivative's layout settings. No
# frozen source and no file of revision B's copy changes.

LP_DIR      := build/lp
LP_PATCHES  := eco/lp/rtl.patch

.PHONY: lp lp_bad

# Copies revision B's copy $(1) into $(2) and patches it. A hunk must match its
# context exactly.
lp_copy = rm -rf $(2) && mkdir -p $(2) && tar -C $(1) -cf - $(REVB_SOURCES) | tar -C $(2) -xf - && \
          for patch in $(LP_PATCHES); do \
              patch -d $(2) -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
                  -i $(CURDIR)/$$patch || { echo "lp: $$patch does not apply to $(1)"; exit 1; }; \
          done

lp:
	@test -f $(REVB_DIR)/design.json || { echo "lp: run make revb first"; exit 1; }
	@$(call lp_copy,$(REVB_DIR),$(LP_DIR))
	$(PYTHON) eco/revb/design.py --copy $(LP_DIR) --flow-config $(COMPACT_SETTINGS) --out $(LP_DIR)/design_lp.json

# The copy must stop on a line of revision B's copy changed where the patch
# applies.
lp_bad:
	@rm -rf $(LP_DIR)_bad
	@mkdir -p $(LP_DIR)_bad/start
	@tar -C $(REVB_DIR) -cf - $(REVB_SOURCES) | tar -C $(LP_DIR)_bad/start -xf -
	@sed -i -e 's/\.rclk      (clk),/.rclk      (clk ),/' $(LP_DIR)_bad/start/rtl/cdr_bank.sv
	$(call expect_failure,$(LP_DIR)_bad/copy.log,\
	    $(call lp_copy,$(LP_DIR)_bad/start,$(LP_DIR)_bad/copy),lp_bad,rtl.patch does not apply)

# ----------------------------------------------------------------------------
# Enable paths of the macro clock gates
# ----------------------------------------------------------------------------
# Tables the setup slack at each gate's enable and at its macro's enable pin
# on a stage database of the derivative, at the slow corner, with
# ENABLE_PATHS_LEAD ps taken off for the gate's lead once the tree is built:
#   make GRADE=capers_cdr_lp lp_enable_paths ENABLE_PATHS_STAGE=6_dpl
ENABLE_PATHS_STAGE ?= 6_dpl
ENABLE_PATHS_LEAD  ?= 80

.PHONY: lp_enable_paths

lp_enable_paths:
	$(call need_file,$(RESULTS_DIR)/$(ENABLE_PATHS_STAGE).odb)
	ENABLE_PATHS_ODB=$(RESULTS_DIR)/$(ENABLE_PATHS_STAGE).odb ENABLE_PATHS_LEAD=$(ENABLE_PATHS_LEAD) \
	ENABLE_PATHS_REPORT=$(REPORTS_DIR)/$(ENABLE_PATHS_STAGE)_enable_paths.rpt \
	    $(LAYOUT_RUN) scripts/enable_paths.tcl > $(LOGS_DIR)/$(ENABLE_PATHS_STAGE)_enable_paths.log 2>&1 || \
	    { tail -n 20 $(LOGS_DIR)/$(ENABLE_PATHS_STAGE)_enable_paths.log; exit 1; }
	@cat $(REPORTS_DIR)/$(ENABLE_PATHS_STAGE)_enable_paths.rpt

# ----------------------------------------------------------------------------
# LEF against the compact's
# ----------------------------------------------------------------------------
# The derivative drops into the compact's place, so its hand-off LEF must
# equal the compact's committed LEF in every line after the comment header.
LP_LEF_REFERENCE := handoff/capers_cdr_compact/$(DESIGN_TOP).lef
LP_LEF           := build/handoff/$(LP)/$(DESIGN_TOP).lef
LP_LEF_WORK      := build/handoff/$(LP)/work/lef_equal

.PHONY: lp_lef_equal lp_lef_equal_bad

# Prints the first differing line: $(1) reference LEF, $(2) LEF
lp_lef_compare = mkdir -p $(LP_LEF_WORK) && \
    sed -e '/^\#/d' $(1) > $(LP_LEF_WORK)/reference.body && sed -e '/^\#/d' $(2) > $(LP_LEF_WORK)/$(notdir $(2)).body && \
    status=0; found=$$(cmp $(LP_LEF_WORK)/reference.body $(LP_LEF_WORK)/$(notdir $(2)).body 2>&1) || status=$$?; \
    if [ $$status -eq 0 ] && [ -s $(LP_LEF_WORK)/reference.body ]; then \
        echo "lp_lef_equal: $(2) equals $(1) but for its header ($$(wc -l < $(LP_LEF_WORK)/reference.body) lines)"; exit 0; \
    fi; \
    echo "$$found"; \
    line=$$(echo "$$found" | sed -n 's/.* line \([0-9][0-9]*\).*/\1/p'); \
    if [ -n "$$line" ]; then \
        echo "lp_lef_equal: body line $$line differs"; \
        echo "  $(1): $$(sed -n "$${line}p" $(LP_LEF_WORK)/reference.body)"; \
        echo "  $(2): $$(sed -n "$${line}p" $(LP_LEF_WORK)/$(notdir $(2)).body)"; \
    fi; \
    echo "lp_lef_equal: $(2) differs from $(1)"; exit 1

lp_lef_equal:
	$(call need_file,$(LP_LEF_REFERENCE))
	$(call need_file,$(LP_LEF))
	@$(call lp_lef_compare,$(LP_LEF_REFERENCE),$(LP_LEF))

# The comparison must refuse a copy of the compact's LEF with one signal pin
# rectangle moved east by one manufacturing grid step (1 nm).
lp_lef_equal_bad:
	@mkdir -p $(LP_LEF_WORK)
	@awk '/^  PIN / { signal = ($$2 != "VDD" && $$2 != "VSS") } \
	      signal && !moved && $$1 == "RECT" { \
	          $$0 = sprintf("        RECT  %s %s %s %s ;", $$2 + 0.001, $$3, $$4 + 0.001, $$5); moved = 1 } { print }' \
	    $(LP_LEF_REFERENCE) > $(LP_LEF_WORK)/pin_moved.lef
	$(call expect_failure,$(LP_LEF_WORK)/pin_moved.log,\
	    $(call lp_lef_compare,$(LP_LEF_REFERENCE),$(LP_LEF_WORK)/pin_moved.lef),lp_lef_equal_bad,lp_lef_equal: body line [0-9]+ differs)

# ----------------------------------------------------------------------------
# Power split
# ----------------------------------------------------------------------------
# Splits the workload power of the compact's and the derivative's leakage ECO
# runs by component. Either folder can be another build's sign-off run.
POWER_SPLIT_COMPACT ?= build/signoff/capers_cdr_compact_leak
POWER_SPLIT_LP      ?= build/signoff/$(LP)_leak
POWER_SPLIT_OUT     := build/power_split

.PHONY: power_split power_split_bad

power_split:
	@mkdir -p $(POWER_SPLIT_OUT)
	$(PYTHON) scripts/power_split.py --run compact_leak=$(POWER_SPLIT_COMPACT) --run lp_leak=$(POWER_SPLIT_LP) \
	    --out $(POWER_SPLIT_OUT)/power_split.rpt

# The split must refuse an instance report that has lost one macro.
power_split_bad:
	@rm -rf $(POWER_SPLIT_OUT)/bad && mkdir -p $(POWER_SPLIT_OUT)/bad/power
	@cp $(POWER_SPLIT_LP)/report.json $(POWER_SPLIT_OUT)/bad/
	@grep -v '^u_search.u_phasor.u_macro	' $(POWER_SPLIT_LP)/power/instances.tsv > $(POWER_SPLIT_OUT)/bad/power/instances.tsv
	$(call expect_failure,$(POWER_SPLIT_OUT)/bad/split.log,\
	    $(PYTHON) scripts/power_split.py --run bad=$(POWER_SPLIT_OUT)/bad --out $(POWER_SPLIT_OUT)/bad/split.rpt,power_split_bad,holds 6 macros)
