# ============================================================================
# views.mk : pictures of the placed, routed and clocked layout
# ============================================================================
# Included by the Makefile. The pictures read the routed DEF and the guides of
# the first global route as they stand, and never rebuild a stage.

.PHONY: views views-commit views-bad-input

VIEWS_DIR    := $(BUILD_DIR)/views
VIEWS_DEF    ?= $(RESULTS_DIR)/final.def
VIEWS_GUIDES ?= $(RESULTS_DIR)/9_grt.guide
VIEWS_WIDTH  ?= 1200
VIEWS_NAMES  := placement routed routed_zoom congestion clock_tree
VIEWS_RUN     = $(KLAYOUT_PYTHON) flow/views.py --plan $(PLAN) --settings flow/settings.tcl \
                --lefs "$(LAYOUT_LEFS)" --top $(DESIGN_TOP) --width $(VIEWS_WIDTH)

views:
	$(VIEWS_RUN) --def $(VIEWS_DEF) --guides $(VIEWS_GUIDES) --out $(VIEWS_DIR)

# The committed pictures are copied by hand, after a look at them. They are
# named by grade, so that one grade does not overwrite the pictures of the other.
views-commit: views
	@for name in $(VIEWS_NAMES); do \
	    cp $(VIEWS_DIR)/$$name.png doc/img/$(GRADE)_$$name.png && echo "doc/img/$(GRADE)_$$name.png"; \
	done

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The pictures must refuse a DEF that has lost the phasor macro and guides
# that leave the die. In the low-power derivative they must also refuse a
# macro clock gate that drives its pin without the pin buffer, here the
# phasor memory's gate moved onto the buffer's output net.
VIEWS_BAD := $(VIEWS_DIR)/bad

views-bad-input:
	@mkdir -p $(VIEWS_BAD)
	grep -v -E '^ +- u_search\.u_phasor\.u_macro ' $(VIEWS_DEF) > $(VIEWS_BAD)/no_phasor.def
	awk 'NF == 5 && $$5 == "M4" && !moved { $$3 += 10000000; $$4 += 10000000; moved = 1 } { print }' \
	    $(VIEWS_GUIDES) > $(VIEWS_BAD)/outside.guide
	$(call expect_failure,$(VIEWS_BAD)/no_phasor.log,\
	    $(VIEWS_RUN) --def $(VIEWS_BAD)/no_phasor.def --guides $(VIEWS_GUIDES) \
	        --out $(VIEWS_BAD) --only placement,views no_phasor,under u_search.u_phasor)
	$(call expect_failure,$(VIEWS_BAD)/outside.log,\
	    $(VIEWS_RUN) --def $(VIEWS_DEF) --guides $(VIEWS_BAD)/outside.guide \
	        --out $(VIEWS_BAD) --only congestion,views outside,lies outside the die)
ifeq ($(GRADE),$(LP))
	sed -e 's/( clkbuf_u_search_u_phasor_clk Y )/( u_search.u_phasor.u_gate_clk.u_icg GCLK )/' \
	    $(VIEWS_DEF) > $(VIEWS_BAD)/no_pin_buffer.def
	$(call expect_failure,$(VIEWS_BAD)/no_pin_buffer.log,\
	    $(VIEWS_RUN) --def $(VIEWS_BAD)/no_pin_buffer.def --guides $(VIEWS_GUIDES) \
	        --out $(VIEWS_BAD) --only clock_tree,views no_pin_buffer,drives u_search.u_phasor.u_macro/clk without a buffer)
endif
