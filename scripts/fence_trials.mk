# ============================================================================
# fence_trials.mk : fence trials of the compact's tone and loops
# ============================================================================

.PHONY: fence_trials fence_runs fence_table fence_trials_bad

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------
FENCE_TRIALS   := unguided registers_060 cones_060 cones_045 loops_planned
FENCE_SEEDS    := 1 2 3 4
FENCE_SOURCE   ?= $(RESULTS_DIR)
FENCE_DIR      ?= build/fence

# Two runs of four threads side by side
FENCE_PARALLEL ?= 2
FENCE_THREADS  ?= 4

FENCE_INPUTS   := 3_spares.odb 2_floorplan_plan.tcl 1_synth.sync
FENCE_RESULTS  := $(foreach trial,$(FENCE_TRIALS),$(foreach seed,$(FENCE_SEEDS),$(FENCE_DIR)/$(trial)/seed$(seed)/fence.result))

# Run by hand, outside CI and make signoff, on the compact's spares database:
#   make GRADE=capers_cdr_compact spares
#   make GRADE=capers_cdr_compact fence_trials
# FENCE_DIR is emptied first.
fence_trials:
	@test "$(GRADE)" = "$(COMPACT)" || { echo "fence_trials: GRADE must be $(COMPACT)"; exit 1; }
	@for file in $(FENCE_INPUTS); do \
	    test -f $(FENCE_SOURCE)/$$file || { echo "fence_trials: $(FENCE_SOURCE)/$$file is missing"; exit 1; }; \
	done
	@rm -rf $(FENCE_DIR) && mkdir -p $(FENCE_DIR)/source
	cp $(addprefix $(FENCE_SOURCE)/,$(FENCE_INPUTS)) $(FENCE_DIR)/source/
	@cd $(FENCE_DIR)/source && sha256sum $(FENCE_INPUTS) > inputs.sha256
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(FENCE_PARALLEL) fence_runs || exit 1; \
	echo "fence_trials: $(words $(FENCE_RESULTS)) runs in $$(( $$(date +%s) - start )) s"
	@$(MAKE) --no-print-directory fence_table

fence_runs: $(FENCE_RESULTS)

# ----------------------------------------------------------------------------
# One trial and seed
# ----------------------------------------------------------------------------
# Fenced global placement, then the flow's own scan and detailed placement
# stages, each with its log in the run's folder
fence_env = RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports THREADS=$(FENCE_THREADS) FENCE_TRIAL=$(2) FENCE_SEED=$(3)

$(FENCE_DIR)/%/fence.result:
	@mkdir -p $(FENCE_DIR)/$*/reports
	@for file in $(FENCE_INPUTS); do ln -sf $(abspath $(FENCE_DIR))/source/$$file $(FENCE_DIR)/$*/$$file; done
	@echo "fence_trials: $* started"
	@start=$$(date +%s); \
	for step in scripts/fence_trials.tcl:4_gpl $(call stage_file,scan.tcl):5_scan $(call stage_file,dpl.tcl):6_dpl \
	        scripts/fence_measure.tcl:measure; do \
	    env $(call fence_env,$(FENCE_DIR)/$*,$(patsubst %/,%,$(dir $*)),$(patsubst seed%,%,$(notdir $*))) \
	        $(LAYOUT_RUN) $${step%%:*} > $(FENCE_DIR)/$*/$${step#*:}.log 2>&1 || \
	        { tail -n 25 $(FENCE_DIR)/$*/$${step#*:}.log; echo "fence_trials: $* failed in $${step#*:}"; exit 1; }; \
	done; \
	echo "fence_trials: $* done in $$(( $$(date +%s) - start )) s: $$(cat $@)"

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# Means over the seeds, with the wire length against the first trial
fence_table:
	@for result in $(FENCE_RESULTS); do cat $$result || exit 1; done > $(FENCE_DIR)/fence_trials.txt
	@awk ' \
	    function widen(key, value) { \
	        if (!(key in low) || value < low[key]) low[key] = value; \
	        if (!(key in high) || value > high[key]) high[key] = value } \
	    !($$1 in runs) { order[++trials] = $$1 } \
	    { runs[$$1]++; members[$$1] = $$3; wire[$$1] += $$4; wns[$$1] += $$5; tns[$$1] += $$6; \
	      widen($$1 " wns", $$5); widen($$1 " slow", $$7); widen($$1 " fast", $$8) } \
	    END { \
	      printf "%-14s %5s %7s %9s %7s %22s %7s %15s %15s\n", "trial", "seeds", "members", "HPWL um", "change", \
	          "setup WNS ps (range)", "TNS ps", "hold SS ps", "hold FF ps"; \
	      base = wire[order[1]] / runs[order[1]]; \
	      for (row = 1; row <= trials; row++) { \
	          trial = order[row]; mean = wire[trial] / runs[trial]; \
	          printf "%-14s %5d %7d %9.0f %+6.1f%% %6.1f (%6.1f to %5.1f) %7.0f %6.1f to %6.1f %6.1f to %6.1f\n", \
	              trial, runs[trial], members[trial], mean, 100 * (mean / base - 1), \
	              wns[trial] / runs[trial], low[trial " wns"], high[trial " wns"], tns[trial] / runs[trial], \
	              high[trial " slow"], low[trial " slow"], high[trial " fast"], low[trial " fast"] } }' \
	    $(FENCE_DIR)/fence_trials.txt > $(FENCE_DIR)/fence_trials.rpt
	@cat $(FENCE_DIR)/fence_trials.rpt

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A member moved out of its fence must stop the measure.
FENCE_BAD_RUN  ?= cones_060/seed1
FENCE_BAD_DIR  := $(FENCE_DIR)/bad

fence_trials_bad: $(FENCE_DIR)/$(FENCE_BAD_RUN)/fence.result
	@rm -rf $(FENCE_BAD_DIR) && mkdir -p $(FENCE_BAD_DIR)/reports
	cp $(FENCE_DIR)/$(FENCE_BAD_RUN)/reports/4_gpl_fence.rpt $(FENCE_BAD_DIR)/reports/
	env RESULTS_DIR=$(FENCE_DIR)/$(FENCE_BAD_RUN) FENCE_BAD_DIR=$(FENCE_BAD_DIR) $(LAYOUT_RUN) scripts/fence_bad.tcl
	$(call expect_failure,$(FENCE_BAD_DIR)/measure.log,\
	    env $(call fence_env,$(FENCE_BAD_DIR),$(patsubst %/,%,$(dir $(FENCE_BAD_RUN))),$(patsubst seed%,%,$(notdir $(FENCE_BAD_RUN)))) \
	        $(LAYOUT_RUN) scripts/fence_measure.tcl,fence_trials_bad,fence: member .* lies outside fence_)
