# ============================================================================
# post_reset.mk : posted writes whose wait ends in a core reset
# ============================================================================

include tools/post_reset.mk

.PHONY: post_reset_check post_reset_check_bad

# POST_RESET_DESIGN picks the design description whose RTL list is run, and
# POST_RESET_DIR the output folder, so revision B's copy can run beside the
# frozen RTL.
POST_RESET_DESIGN    ?= design.json
POST_RESET_DIR       ?= build/post_reset
POST_RESET_BENCH     := tests/post_reset/post_reset_tb.sv
POST_RESET_FAULT     := tests/post_reset/post_wait_core_reset.patch
POST_RESET_MODELS    := $(filter macros/%,$(file < tb/bench.f))
POST_RESET_TIMEOUT_S ?= 300
POST_RESET_SHOWN     := ^post reset:

POST_RESET_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(POST_RESET_DESIGN) 2>/dev/null)

# Writes the file of sources and runs the bench, which must end with its PASS
# line: $(1) output folder, $(2) RTL files
post_reset_run = mkdir -p $(1) && echo $(2) $(POST_RESET_MODELS) $(POST_RESET_BENCH) | tr ' ' '\n' > $(1)/sources.f && \
                 timeout $(POST_RESET_TIMEOUT_S) $(call POST_RESET_SIM_RUN,post_reset_tb,$(1)/sources.f) > $(1)/sim.log 2>&1; \
                 status=$$?; cat $(1)/sim.log; \
                 test $$status -eq 0 && grep -q '^post reset: PASS$$' $(1)/sim.log

define post_reset_inputs
	$(call need_file,$(POST_RESET_DESIGN))
	$(call need_file,$(POST_RESET_BENCH))
	@test -n "$(POST_RESET_RTL)" || { echo "post reset: no RTL files in $(POST_RESET_DESIGN)"; exit 1; }
	@test -n "$(POST_RESET_MODELS)" || { echo "post reset: no macro models in tb/bench.f"; exit 1; }
endef

post_reset_check:
	$(post_reset_inputs)
	$(call run_logged,$(POST_RESET_DIR)/mended/check.log,\
	    $(call post_reset_run,$(POST_RESET_DIR)/mended,$(POST_RESET_RTL)),$(POST_RESET_SHOWN))

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The old behaviour is patched into a copy of the RTL, where a wait ended by a
# core reset completes with OKAY. The bench must refuse it at the response of
# the second APPLY under the earliest core reset, at every clock phase.
POST_RESET_BAD := $(POST_RESET_DIR)/bad

post_reset_check_bad:
	$(post_reset_inputs)
	$(call need_file,$(POST_RESET_FAULT))
	@rm -rf $(POST_RESET_BAD) && mkdir -p $(POST_RESET_BAD)/rtl && cp $(POST_RESET_RTL) $(POST_RESET_BAD)/rtl/ && \
	    patch -d $(POST_RESET_BAD) -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
	        -i $(CURDIR)/$(POST_RESET_FAULT) || { echo "post reset: $(POST_RESET_FAULT) does not apply"; exit 1; }
	$(call expect_failure,$(POST_RESET_BAD)/check.log,\
	    $(call post_reset_run,$(POST_RESET_BAD),$(addprefix $(POST_RESET_BAD)/rtl/,$(notdir $(POST_RESET_RTL)))),\
	    post_reset_check_bad,post reset: FAIL APPLY.* core reset 0 hclk cycles after A: second write ended OKAY.*expected ERROR)
