# ============================================================================
# layout_digest.mk : full digests of the released layouts
# ============================================================================

.PHONY: layout_digest_write layout_digest_check layout_digest_check_bad

# ----------------------------------------------------------------------------
# Released layouts
# ----------------------------------------------------------------------------
# Each layout is held to the digest of the release that handed it off.
LAYOUT_DIGEST_RELEASES    := 1.7
LAYOUT_DIGEST_CONFIGS_1.7 := capers_cdr capers_cdr_leak capers_cdr_revb \
                             capers_cdr_fast capers_cdr_fast_leak capers_cdr_fast_revb \
                             capers_cdr_compact capers_cdr_compact_leak capers_cdr_lp capers_cdr_lp_leak
LAYOUT_DIGEST_CONFIGS     := $(foreach release,$(LAYOUT_DIGEST_RELEASES),$(LAYOUT_DIGEST_CONFIGS_$(release)))

layout_digest_dir          = digest/release_$(subst .,_,$(1))
$(foreach release,$(LAYOUT_DIGEST_RELEASES),$(foreach config,$(LAYOUT_DIGEST_CONFIGS_$(release)),\
    $(eval LAYOUT_DIGEST_OF_$(config) := $(call layout_digest_dir,$(release))/$(config).json)))

LAYOUT_DIGEST_OUT         ?= build/layout_digest
LAYOUT_DIR                ?= build

# A layout is read by four worker processes, and the layouts go one at a time.
LAYOUT_DIGEST_JOBS        ?= 4
LAYOUT_DIGEST_RUN          = $(KLAYOUT_PYTHON) scripts/layout_digest.py --lyt $(KLAYOUT_TECH) --jobs $(LAYOUT_DIGEST_JOBS)
layout_files               = --def $(1)/$(2)/final.def --gds $(1)/$(2)/final.gds

# ----------------------------------------------------------------------------
# Digests
# ----------------------------------------------------------------------------
# Written once from a release build and committed. LAYOUT_DIGEST_RELEASE
# picks the set, and LAYOUT_COMMIT is the commit that LAYOUT_DIR was built
# from:
#   make layout_digest_write LAYOUT_DIGEST_RELEASE=1.7 LAYOUT_DIR=build LAYOUT_COMMIT=999f563
LAYOUT_DIGEST_RELEASE     ?=

layout_digest_write:
	@test -n "$(filter $(LAYOUT_DIGEST_RELEASE),$(LAYOUT_DIGEST_RELEASES))" || \
	    { echo "layout_digest_write: LAYOUT_DIGEST_RELEASE must be one of $(LAYOUT_DIGEST_RELEASES)"; exit 1; }
	@test -n "$(LAYOUT_COMMIT)" || { echo "layout_digest_write: LAYOUT_COMMIT must name the commit of $(LAYOUT_DIR)"; exit 1; }
	@mkdir -p $(call layout_digest_dir,$(LAYOUT_DIGEST_RELEASE))
	@for config in $(LAYOUT_DIGEST_CONFIGS_$(LAYOUT_DIGEST_RELEASE)); do \
	    $(LAYOUT_DIGEST_RUN) write $(call layout_files,$(LAYOUT_DIR),$$config) --name $$config \
	        --release $(LAYOUT_DIGEST_RELEASE) --commit $(LAYOUT_COMMIT) \
	        --out $(call layout_digest_dir,$(LAYOUT_DIGEST_RELEASE))/$$config.json || exit 1; \
	done

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Every layout is checked against its own release, and any difference fails
# the target. The layers, tiles and net buckets that differ are printed and
# kept in build/layout_digest/CONFIG.rpt. LAYOUT_REFERENCE_DIR, a build
# folder with the same layouts, names the nets that differ.
LAYOUT_REFERENCE_DIR      ?=

layout_digest_check:
	@mkdir -p $(LAYOUT_DIGEST_OUT)
	@failed=""; \
	for entry in $(foreach config,$(LAYOUT_DIGEST_CONFIGS),$(config):$(LAYOUT_DIGEST_OF_$(config))); do \
	    config=$${entry%%:*}; \
	    digest=$${entry#*:}; \
	    start=$$(date +%s); \
	    if $(LAYOUT_DIGEST_RUN) check $(call layout_files,$(LAYOUT_DIR),$$config) --digest $$digest \
	        $(if $(LAYOUT_REFERENCE_DIR),--reference-def $(LAYOUT_REFERENCE_DIR)/$$config/final.def) \
	        > $(LAYOUT_DIGEST_OUT)/$$config.rpt 2>&1; then \
	        tail -n 1 $(LAYOUT_DIGEST_OUT)/$$config.rpt; \
	    else \
	        cat $(LAYOUT_DIGEST_OUT)/$$config.rpt; \
	        failed="$$failed $$config"; \
	    fi; \
	    echo "layout_digest_check: $$config took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "layout_digest_check: differ from their digests:$$failed"; exit 1; \
	fi; \
	echo "layout_digest_check: the $(words $(LAYOUT_DIGEST_CONFIGS)) layouts of $(LAYOUT_DIR) are equal to their digests in" \
	    "$(foreach release,$(LAYOUT_DIGEST_RELEASES),$(call layout_digest_dir,$(release)))"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# In one layout of each release, one M4 segment of one signal net, moved by
# one track in both the DEF and the GDS, must be refused, and the refusal
# must name that net and M4.
LAYOUT_BAD_CONFIGS        ?= capers_cdr capers_cdr_compact
LAYOUT_BAD_NET            ?= _000001_
LAYOUT_BAD_LAYER          ?= M4
LAYOUT_BAD_DIR            := $(LAYOUT_DIGEST_OUT)/bad

# $(1) configuration, $(2) folder of its bad copy
define layout_bad_case
	@rm -rf $(2) && mkdir -p $(2)
	$(LAYOUT_DIGEST_RUN) move-wire $(call layout_files,$(LAYOUT_DIR),$(1)) \
	    --net $(LAYOUT_BAD_NET) --layer $(LAYOUT_BAD_LAYER) --out-def $(2)/final.def --out-gds $(2)/final.gds
	$(call expect_failure,$(2)/check.log,\
	    $(LAYOUT_DIGEST_RUN) check --def $(2)/final.def --gds $(2)/final.gds --digest $(LAYOUT_DIGEST_OF_$(1)) \
	        --reference-def $(LAYOUT_DIR)/$(1)/final.def,layout_digest_check_bad $(1),^layout_digest: net $(LAYOUT_BAD_NET): differs)
	@grep -E '^layout_digest: layer [0-9]+/0 $(LAYOUT_BAD_LAYER): .*shapes differ' $(2)/check.log || \
	    { echo "layout_digest_check_bad: the moved $(LAYOUT_BAD_LAYER) shape of $(1) was not found"; exit 1; }

endef

layout_digest_check_bad:
	$(foreach config,$(LAYOUT_BAD_CONFIGS),$(call layout_bad_case,$(config),$(LAYOUT_BAD_DIR)/$(config)))
