# ============================================================================
# layout_digest.mk : full digests of the released layouts
# ============================================================================

.PHONY: layout_digest_write layout_digest_check layout_digest_check_bad

LAYOUT_DIGEST_CONFIGS := capers_cdr capers_cdr_leak capers_cdr_revb \
                         capers_cdr_fast capers_cdr_fast_leak capers_cdr_fast_revb
LAYOUT_DIGEST_RELEASE ?= 1.4
LAYOUT_DIGEST_DIR     ?= digest/release_$(subst .,_,$(LAYOUT_DIGEST_RELEASE))
LAYOUT_DIGEST_OUT     ?= build/layout_digest
LAYOUT_DIR            ?= build

# A layout is read by four worker processes, and the layouts go one at a time.
LAYOUT_DIGEST_JOBS    ?= 4
LAYOUT_DIGEST_RUN      = $(KLAYOUT_PYTHON) scripts/layout_digest.py --lyt $(KLAYOUT_TECH) --jobs $(LAYOUT_DIGEST_JOBS)
layout_files           = --def $(1)/$(2)/final.def --gds $(1)/$(2)/final.gds

# ----------------------------------------------------------------------------
# Digests
# ----------------------------------------------------------------------------
# Written once from the release build and committed. LAYOUT_COMMIT is the
# commit that LAYOUT_DIR was built from:
#   make layout_digest_write LAYOUT_DIR=/var/cache/capers_rel14 LAYOUT_COMMIT=9882fde
layout_digest_write:
	@test -n "$(LAYOUT_COMMIT)" || { echo "layout_digest_write: LAYOUT_COMMIT must name the commit of $(LAYOUT_DIR)"; exit 1; }
	@mkdir -p $(LAYOUT_DIGEST_DIR)
	@for config in $(LAYOUT_DIGEST_CONFIGS); do \
	    $(LAYOUT_DIGEST_RUN) write $(call layout_files,$(LAYOUT_DIR),$$config) --name $$config \
	        --release $(LAYOUT_DIGEST_RELEASE) --commit $(LAYOUT_COMMIT) --out $(LAYOUT_DIGEST_DIR)/$$config.json || exit 1; \
	done

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Every layout is checked, and any difference fails the target. The layers,
# tiles and net buckets that differ are printed and kept in
# build/layout_digest/CONFIG.rpt. LAYOUT_REFERENCE_DIR, a build folder with
# the same six layouts, names the nets that differ.
LAYOUT_REFERENCE_DIR  ?=

layout_digest_check:
	@mkdir -p $(LAYOUT_DIGEST_OUT)
	@failed=""; \
	for config in $(LAYOUT_DIGEST_CONFIGS); do \
	    start=$$(date +%s); \
	    if $(LAYOUT_DIGEST_RUN) check $(call layout_files,$(LAYOUT_DIR),$$config) \
	        --digest $(LAYOUT_DIGEST_DIR)/$$config.json \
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
	    echo "layout_digest_check: differ from $(LAYOUT_DIGEST_DIR):$$failed"; exit 1; \
	fi; \
	echo "layout_digest_check: the six layouts of $(LAYOUT_DIR) are equal to $(LAYOUT_DIGEST_DIR)"

# One M4 segment of one signal net, moved by one track in both the DEF and
# the GDS, must be refused, and the refusal must name that net and M4.
LAYOUT_BAD_CONFIG     ?= capers_cdr
LAYOUT_BAD_NET        ?= _000001_
LAYOUT_BAD_LAYER      ?= M4
LAYOUT_BAD_DIR        := $(LAYOUT_DIGEST_OUT)/bad

layout_digest_check_bad:
	@rm -rf $(LAYOUT_BAD_DIR) && mkdir -p $(LAYOUT_BAD_DIR)
	$(LAYOUT_DIGEST_RUN) move-wire $(call layout_files,$(LAYOUT_DIR),$(LAYOUT_BAD_CONFIG)) \
	    --net $(LAYOUT_BAD_NET) --layer $(LAYOUT_BAD_LAYER) --out-def $(LAYOUT_BAD_DIR)/final.def --out-gds $(LAYOUT_BAD_DIR)/final.gds
	$(call expect_failure,$(LAYOUT_BAD_DIR)/check.log,\
	    $(LAYOUT_DIGEST_RUN) check --def $(LAYOUT_BAD_DIR)/final.def --gds $(LAYOUT_BAD_DIR)/final.gds \
	        --digest $(LAYOUT_DIGEST_DIR)/$(LAYOUT_BAD_CONFIG).json \
	        --reference-def $(LAYOUT_DIR)/$(LAYOUT_BAD_CONFIG)/final.def,layout_digest_check_bad,^layout_digest: net $(LAYOUT_BAD_NET): differs)
	@grep -E '^layout_digest: layer [0-9]+/0 $(LAYOUT_BAD_LAYER): .*shapes differ' $(LAYOUT_BAD_DIR)/check.log || \
	    { echo "layout_digest_check_bad: the moved $(LAYOUT_BAD_LAYER) shape was not found"; exit 1; }
