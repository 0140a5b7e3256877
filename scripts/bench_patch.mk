# ============================================================================
# bench_patch.mk : testbench changes run on a scratch copy
# ============================================================================
# The testbench in tb/ changes only through a reviewed patch. These targets
# apply the patch to a copy of the committed tree, link the copy's build
# folders to this checkout's, and run the sign-off's bench and gate-level
# checks there. tb/ itself is never touched.

.PHONY: bench_patch_check bench_patch_check_bad bench_patch_copy bench_patch bench_patch_seeds \
        bench_patch_faults bench_patch_resets_bad

BENCH_PATCH          ?= tests/bench_changes/clock_ratio.patch
BENCH_PATCH_SHA256   := f2f95a6f04c385759b03d7a77b266f6a24abe4db608d24b456316ee0d6c8f21f
BENCH_PATCH_DIR      ?= build/bench_patch
BENCH_PATCH_COPY     := $(BENCH_PATCH_DIR)/copy
BENCH_PATCH_CONFIGS  ?= capers_cdr capers_cdr_leak capers_cdr_fast capers_cdr_fast_leak
BENCH_PATCH_CHECKS   ?= design,bench,gatesim
BENCH_PATCH_JOBS     ?= 3
BENCH_PATCH_FAULTS   ?= $(sort $(wildcard tests/faults/*.patch))
BENCH_PATCH_SEEDS    ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
BENCH_PATCH_PERIODS  ?= 0.8 0.888889

# BENCH_PATCH_APPLY=0 makes the same copy without the patch, as the control.
BENCH_PATCH_APPLY    ?= 1

# ----------------------------------------------------------------------------
# Patch against tb/
# ----------------------------------------------------------------------------
# The patch must apply to the committed testbench without fuzz and give the
# file whose hash the run record names.
define bench_patch_apply_check
	@rm -rf $(1) && mkdir -p $(1)/tb
	@cp $(2) $(1)/tb/capers_cdr_tb.sv
	@cd $(1) && patch -p1 -F 0 --no-backup-if-mismatch -s < $(abspath $(BENCH_PATCH))
	@echo "$(BENCH_PATCH_SHA256)  $(1)/tb/capers_cdr_tb.sv" | sha256sum --check --quiet
endef

bench_patch_check:
	$(call bench_patch_apply_check,$(BENCH_PATCH_DIR)/check,tb/capers_cdr_tb.sv)
	@echo "bench_patch_check: $(BENCH_PATCH) applies to tb/ and gives sha256 $(BENCH_PATCH_SHA256)"

# A testbench changed on a line that the patch replaces must be refused.
bench_patch_check_bad:
	@mkdir -p $(BENCH_PATCH_DIR)/bad
	@sed 's/r0 = e0 + CORE_RESET_MIN_CORE;/r0 = e0 + CORE_RESET_MIN_CORE + 0;/' tb/capers_cdr_tb.sv > $(BENCH_PATCH_DIR)/bad/moved.sv
	@cmp -s tb/capers_cdr_tb.sv $(BENCH_PATCH_DIR)/bad/moved.sv && \
	    { echo "bench_patch_check_bad: the bad copy equals tb/"; exit 1; } || true
	@if $(MAKE) --no-print-directory bench_patch_apply_bad > $(BENCH_PATCH_DIR)/bad/apply.log 2>&1; then \
	    cat $(BENCH_PATCH_DIR)/bad/apply.log; echo "bench_patch_check_bad: the bad copy passed"; exit 1; \
	else \
	    tail -n 3 $(BENCH_PATCH_DIR)/bad/apply.log; echo "bench_patch_check_bad: the bad copy was refused, as it must be"; \
	fi

.PHONY: bench_patch_apply_bad
bench_patch_apply_bad:
	$(call bench_patch_apply_check,$(BENCH_PATCH_DIR)/bad/work,$(BENCH_PATCH_DIR)/bad/moved.sv)

# ----------------------------------------------------------------------------
# Scratch copy
# ----------------------------------------------------------------------------
# The copy is the committed tree. The rows of tb/pending that the patch
# clears are taken out of the copy, since the sign-off refuses a row under
# which nothing fails. The layouts are read through links.
bench_patch_copy:
	@rm -rf $(BENCH_PATCH_COPY) && mkdir -p $(BENCH_PATCH_COPY)/build
	git archive HEAD | tar -x -C $(BENCH_PATCH_COPY)
ifeq ($(BENCH_PATCH_APPLY),1)
	$(call bench_patch_apply_check,$(BENCH_PATCH_DIR)/check,tb/capers_cdr_tb.sv)
	cd $(BENCH_PATCH_COPY) && patch -p1 -F 0 --no-backup-if-mismatch < $(abspath $(BENCH_PATCH))
	grep -v '^capers_cdr_fast\*:' tb/pending > $(BENCH_PATCH_COPY)/tb/pending
endif
	@for config in $(BENCH_PATCH_CONFIGS); do \
	    test -d build/$$config || { echo "bench_patch_copy: build/$$config is missing"; exit 1; }; \
	    ln -s $(abspath build)/$$config $(BENCH_PATCH_COPY)/build/$$config; \
	done
	@sha256sum $(BENCH_PATCH_COPY)/tb/capers_cdr_tb.sv

# ----------------------------------------------------------------------------
# Sign-off runs on the copy
# ----------------------------------------------------------------------------
# Every configuration runs at its own period. A run passes on PARTIAL with
# exit 0 and no failed check.
bench_patch: bench_patch_copy
	@rm -f $(BENCH_PATCH_DIR)/failed
	@for config in $(BENCH_PATCH_CONFIGS); do \
	    out=$(abspath $(BENCH_PATCH_DIR))/$$config; \
	    ( cd $(BENCH_PATCH_COPY) && env -u CORE_CLK_PERIOD_PS $(SIGNOFF) run signoff/$$config.toml \
	        --only $(BENCH_PATCH_CHECKS) -j $(BENCH_PATCH_JOBS) --out $$out > $$out.log 2>&1 ); \
	    status=$$?; \
	    verdict=$$(grep '^SIGNOFF ' $$out.log | tail -n 1 | cut -d ' ' -f 1-2); \
	    grep -E '^ *(PASS|FAIL|OPEN|N/A) ' $$out.log; \
	    $(PYTHON) -c 'import json, sys; [print("  " + i["name"] + ": " + i["text"]) for i in json.load(open(sys.argv[1]))["checks"]["bench"]["items"] if i["name"].startswith("clock/")]' \
	        $$out/report.json; \
	    echo "bench_patch: $$config exit $$status, $$verdict"; \
	    if [ $$status != 0 ] || [ "$$verdict" != "SIGNOFF PARTIAL" ] || grep -q '^ *FAIL' $$out.log; then \
	        touch $(BENCH_PATCH_DIR)/failed; \
	    fi; \
	done
	@if [ -e $(BENCH_PATCH_DIR)/failed ]; then echo "bench_patch: a run failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Seed sweep
# ----------------------------------------------------------------------------
# reset_core and reset_both at every seed and period, with the bench that the
# sign-off built for $(BENCH_PATCH_SEED_CONFIG). A second build prints each
# predicted release, to count those that fall at E0 + 13.
BENCH_PATCH_SEED_CONFIG ?= capers_cdr
BENCH_PATCH_SEED_DIR    := $(BENCH_PATCH_DIR)/seeds

bench_patch_seeds:
	@test -x $(BENCH_PATCH_DIR)/$(BENCH_PATCH_SEED_CONFIG)/bench/obj/bench || \
	    { echo "bench_patch_seeds: run make bench_patch first"; exit 1; }
	$(PYTHON) scripts/bench_seeds.py --copy $(BENCH_PATCH_COPY) --run $(BENCH_PATCH_DIR)/$(BENCH_PATCH_SEED_CONFIG) \
	    --work $(BENCH_PATCH_SEED_DIR) --seeds $(BENCH_PATCH_SEEDS) --periods $(BENCH_PATCH_PERIODS) \
	    --jobs $(THREADS)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each fault is planted in a copy with the patch and must fail the bench at
# both periods.
bench_patch_faults: bench_patch_copy
	@rm -f $(BENCH_PATCH_DIR)/faults.failed
	@for fault in $(BENCH_PATCH_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    copy=$(abspath $(BENCH_PATCH_DIR))/fault_$$name; \
	    rm -rf $$copy && cp -a $(BENCH_PATCH_COPY) $$copy; \
	    ( cd $$copy && patch -p1 -F 0 --no-backup-if-mismatch -s < $(abspath .)/$$fault ) || \
	        { echo "bench_patch_faults: $$name does not apply"; touch $(BENCH_PATCH_DIR)/faults.failed; continue; }; \
	    for config in capers_cdr capers_cdr_fast; do \
	        out=$$copy.$$config; \
	        ( cd $$copy && env -u CORE_CLK_PERIOD_PS $(SIGNOFF) run signoff/$$config.toml \
	            --only design,bench -j $(BENCH_PATCH_JOBS) --out $$out > $$out.log 2>&1 ); \
	        if grep -q '^ *FAIL  *bench' $$out.log; then \
	            echo "bench_patch_faults: $$name on $$config: bench failed, as it must"; \
	            grep -m 3 'BENCH FAIL\|fail run' $$out.log; \
	        else \
	            echo "bench_patch_faults: $$name on $$config: bench did not fail"; \
	            grep -E '^ *(PASS|FAIL|OPEN) ' $$out.log; touch $(BENCH_PATCH_DIR)/faults.failed; \
	        fi; \
	    done; \
	done
	@if [ -e $(BENCH_PATCH_DIR)/faults.failed ]; then echo "bench_patch_faults: a fault was not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Case resets below the minimum
# ----------------------------------------------------------------------------
# The cases before the resets case moved to 13 cycles held core resets of 12
# core cycles. At 800 ps some hclk phases give such a reset only 3 hclk
# cycles, and the patched bench must fail those runs.
BENCH_PATCH_OLD_CASES   ?= 1b2833c
BENCH_PATCH_RESETS_DIR  := $(BENCH_PATCH_DIR)/resets_12

bench_patch_resets_bad:
	@test -x $(BENCH_PATCH_DIR)/$(BENCH_PATCH_SEED_CONFIG)/bench/obj/bench || \
	    { echo "bench_patch_resets_bad: run make bench_patch first"; exit 1; }
	@rm -rf $(BENCH_PATCH_RESETS_DIR) && mkdir -p $(BENCH_PATCH_RESETS_DIR)/tests/cases
	@for ext in stim exp; do \
	    git show $(BENCH_PATCH_OLD_CASES):tests/cases/resets.$$ext > $(BENCH_PATCH_RESETS_DIR)/tests/cases/resets.$$ext || exit 1; \
	done
	@grep -q '^CR [0-9]* 12$$' $(BENCH_PATCH_RESETS_DIR)/tests/cases/resets.stim || \
	    { echo "bench_patch_resets_bad: the old resets case has no core reset of 12 cycles"; exit 1; }
	@bench=$(abspath $(BENCH_PATCH_DIR)/$(BENCH_PATCH_SEED_CONFIG)/bench/obj/bench); \
	for period in $(BENCH_PATCH_PERIODS); do \
	    refused=0; passed=0; other=0; \
	    for seed in $(BENCH_PATCH_SEEDS); do \
	        log=$(BENCH_PATCH_RESETS_DIR)/resets.seed$$seed.$$period.log; \
	        ( cd $(BENCH_PATCH_RESETS_DIR) && $$bench +verilator+seed+1 +test=resets +seed=$$seed \
	            +period_ns=$$period ) > $$log 2>&1; \
	        if grep -q 'BENCH FAIL: resets: stim line [0-9]*: core reset of 12 core cycles took in 3 hclk cycles' $$log; then \
	            refused=$$((refused + 1)); grep -m 1 'BENCH FAIL' $$log; \
	        elif grep -q '^BENCH PASS' $$log; then passed=$$((passed + 1)); \
	        else other=$$((other + 1)); echo "bench_patch_resets_bad: seed $$seed at $$period: neither passed nor refused"; fi; \
	    done; \
	    echo "bench_patch_resets_bad: period $$period: $$refused refused, $$passed passed, $$other other"; \
	    test $$other = 0 || exit 1; \
	    case $$period in 0.8) test $$refused -gt 0 || { echo "bench_patch_resets_bad: nothing refused at 0.8"; exit 1; } ;; esac; \
	done
