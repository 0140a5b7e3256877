# ============================================================================
# access_check.mk : macro accesses of the low-power derivative
# ============================================================================

include tools/access_check.mk

.PHONY: access_check access_check_bad

ACCESS_DIR      := build/access_check
ACCESS_JOBS     ?= 4
ACCESS_MONITOR  := tests/access/access_monitor.sv
ACCESS_MODELS   := $(sort $(wildcard macros/*.sv)) $(MACRO_MODELS)

# $(1) output folder, $(2) folder that takes the place of build/lp or nothing,
# $(3) simulator command, $(4) monitor or nothing
access_check_run = $(PYTHON) scripts/access_check.py --reference $(REVB_DIR)/design.json \
                       --design $(LP_DIR)/design_lp.json $(if $(2),--design-dir $(2)) --names "revb lp" \
                       --models "$(ACCESS_MODELS)" --monitor $(or $(4),$(ACCESS_MONITOR)) --sim "$(3)" \
                       --jobs $(ACCESS_JOBS) --out $(1) --report $(1)/edges.rpt

ACCESS_SHOWN    := ^access check: (PASS|FAIL|report|workload|run|  )|^  cycle

access_check:
	$(call need_file,$(REVB_DIR)/design.json)
	$(call need_file,$(LP_DIR)/design_lp.json)
	$(call run_logged,$(ACCESS_DIR)/access_check.log,\
	    $(call access_check_run,$(ACCESS_DIR),,$(call ACCESS_SIM_RUN,access_top)),$(ACCESS_SHOWN))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The two access faults of eco/lp/faults are each applied to a copy of build/lp. The
# delayed enable must show as changed accesses, and the enable held high as
# edges outside the access cycles. A missing simulator and a monitor that
# lists no access must stop the check too.
ACCESS_BAD      := $(ACCESS_DIR)/bad

# $(1) fault
access_fault_copy = rm -rf $(ACCESS_BAD)/$(1)/lp && mkdir -p $(ACCESS_BAD)/$(1) && cp -R $(LP_DIR) $(ACCESS_BAD)/$(1)/lp && \
                    patch -d $(ACCESS_BAD)/$(1)/lp -p3 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
                        -i $(CURDIR)/eco/lp/faults/$(1).patch

access_check_bad:
	$(call need_file,$(REVB_DIR)/design.json)
	$(call need_file,$(LP_DIR)/design_lp.json)
	@$(call access_fault_copy,access_enable_delayed)
	$(call expect_failure,$(ACCESS_BAD)/access_enable_delayed.log,\
	    $(call access_check_run,$(ACCESS_BAD)/access_enable_delayed,$(ACCESS_BAD)/access_enable_delayed/lp,$(call ACCESS_SIM_RUN,access_top)),\
	    access enable delayed,^access check: run workload: accesses differ)
	@$(call access_fault_copy,access_enable_high)
	$(call expect_failure,$(ACCESS_BAD)/access_enable_high.log,\
	    $(call access_check_run,$(ACCESS_BAD)/access_enable_high,$(ACCESS_BAD)/access_enable_high/lp,$(call ACCESS_SIM_RUN,access_top)),\
	    access enable high,^access check: run workload: edges outside access cycles)
	$(call expect_failure,$(ACCESS_BAD)/no_simulator.log,\
	    $(call access_check_run,$(ACCESS_BAD)/no_simulator,,$(ACCESS_BAD)/no_simulator/missing),\
	    access no simulator,^access check: FAIL, cannot run: .* was not written)
	@mkdir -p $(ACCESS_BAD)/no_access
	@grep -v -e '"%0d %s [rwx] %h' -e 'accesses += 1' $(ACCESS_MONITOR) > $(ACCESS_BAD)/no_access/access_monitor.sv
	$(call expect_failure,$(ACCESS_BAD)/no_access.log,\
	    $(call access_check_run,$(ACCESS_BAD)/no_access,,$(call ACCESS_SIM_RUN,access_top),$(ACCESS_BAD)/no_access/access_monitor.sv),\
	    access no access listed,^access check: run workload: no accesses recorded on revb)
