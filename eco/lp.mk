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
