# ============================================================================
# own_checks.mk : the project's checks beyond the sign-off command
# ============================================================================
# Included by the Makefile after tools/tools.mk. Every target reads the
# layout stages' outputs and never rebuilds them.

.PHONY: own_checks own_scan_shift own_reset_x own_clock_slew own_parasitics own_vt_mix own_layout own_footprint \
        own_checks_bad own_layout_bad spares_picture spares_picture_bad

# ----------------------------------------------------------------------------
# Design under check
# ----------------------------------------------------------------------------
# OWN_STAGE final reads the routed layout, OWN_STAGE leak the layout of the
# leakage ECO, which must also hold the RVT floor, and OWN_STAGE revb the
# metal-only ECO of revision B on it, whose used spares are checked as wired. Both take the
# parasitics that the sign-off run of the same layout timed with, and show
# the flow's own extraction equal to them. OWN_STAGE place reads the stitched
# and placed design, which has no clock tree, so its slews show only that the
# script runs.
OWN_DIR           := build/owncheck/$(GRADE)
OWN_STAGE         ?= final

ifeq ($(OWN_STAGE),final)
OWN_NETLIST       ?= $(RESULTS_DIR)/final.v
OWN_DEF           ?= $(RESULTS_DIR)/final.def
OWN_SIGNOFF       ?= $(SIGNOFF_OUT)
OWN_RC_SPEFS      ?= $(RESULTS_DIR)/final.spef
else ifeq ($(OWN_STAGE),leak)
OWN_NETLIST       ?= $(LEAK_DIR)/final.v
OWN_DEF           ?= $(LEAK_DIR)/final.def
OWN_SIGNOFF       ?= $(SIGNOFF_LEAK_OUT)
OWN_RC_SPEFS      ?= $(LEAK_DIR)/final.spef $(HANDOFF_SPEF)
RVT_MIN           ?= 0.30
else ifeq ($(OWN_STAGE),revb)
OWN_NETLIST       ?= $(METAL_DIR)/final.v
OWN_DEF           ?= $(METAL_DIR)/final.def
OWN_SIGNOFF       ?= build/signoff/$(GRADE)_revb
OWN_RC_SPEFS      ?= $(METAL_DIR)/final.spef
OWN_SPARES_USED   ?= $(METAL_WORK)/spares_used.txt
OWN_SCAN_SAME     ?= $(LEAK_DIR)/final.v
RVT_MIN           ?= 0.30
else
OWN_NETLIST       ?= $(RESULTS_DIR)/5_scan.v
OWN_DEF           ?= $(RESULTS_DIR)/6_dpl.def
OWN_SIGNOFF       ?=
OWN_RC_SPEFS      ?=
endif

# The sign-off's SPEF of a corner, or nothing for a placed design
own_spef           = $(if $(OWN_SIGNOFF),$(OWN_SIGNOFF)/parasitics/$(1).spef)

OWN_OUT           := $(OWN_DIR)/$(OWN_STAGE)
OWN_PLAN          ?= $(RESULTS_DIR)/2_floorplan_plan.tcl
OWN_SYNC          ?= $(RESULTS_DIR)/1_synth.sync
OWN_SPARES        ?= $(RESULTS_DIR)/3_spares.txt
SCAN_CHAIN_REPORT ?= $(REPORTS_DIR)/5_scan_chains.rpt

own_checks: own_layout own_vt_mix own_scan_shift own_reset_x own_parasitics own_clock_slew
	@echo "own checks: all passed on $(OWN_STAGE)"

# The released grade's LEF is held to the committed one by the sign-off's
# [[rebuilt]] check, and the compact derivative's footprint by its own check
# in scripts/footprint.mk, so the LEF is compared here for the other grades only.
ifeq ($(filter $(GRADE),capers_cdr $(COMPACT_FAMILY)),)
own_checks: own_footprint
endif

# Runs a check with its log in $(1), shows the lines that match $(3), and
# shows the log's end when the command $(2) fails.
define run_logged
	@mkdir -p $(dir $(1))
	@if ( $(2) ) > $(1) 2>&1; then \
	    grep -E '$(3)' $(1) || true; \
	else \
	    tail -n 30 $(1); echo "failed, log in $(1)"; exit 1; \
	fi
endef

# Runs a check on a bad input: $(1) log, $(2) command, $(3) name, $(4) the
# message by which the check must refuse it. A refusal for another reason
# fails too.
define expect_failure
	@mkdir -p $(dir $(1))
	@if ( $(2) ) > $(1) 2>&1; then \
	    tail -n 30 $(1); echo "$(3): the check passed a bad input"; exit 1; \
	elif grep -E '$(4)' $(1); then \
	    echo "$(3): the check refused the bad input, as it must"; \
	else \
	    tail -n 30 $(1); echo "$(3): the check failed without finding the fault"; exit 1; \
	fi
endef

define need_file
	@test -f $(1) || { echo "own checks: $(1) is missing"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Gate-level cell models
# ----------------------------------------------------------------------------
# The kit has Verilog models for its RVT cells only. The LVT and SLVT cells
# have the same functions, so their models are copies with the names changed,
# made in the build folder.
KIT_MODEL_DIR     := $(PLATFORM_DIR)/verilog/stdcell
KIT_RVT_MODELS    := $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
KIT_MODELS        := $(KIT_RVT_MODELS) $(KIT_MODEL_DIR)/empty.v
CELL_MODEL_DIR    := $(OWN_DIR)/cells
MACRO_MODELS      := macros/fakeregfile_64x64.v macros/fakeram7_64x256.v

$(CELL_MODEL_DIR)/cells.f: $(KIT_MODELS) scripts/own_checks.mk
	@test -n "$(KIT_RVT_MODELS)" || { echo "own checks: no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@rm -rf $(CELL_MODEL_DIR) && mkdir -p $(CELL_MODEL_DIR)
	@for model in $(KIT_MODELS); do \
	    base=$$(basename $$model .v); \
	    cp $$model $(CELL_MODEL_DIR)/$$base.v || exit 1; \
	    for vt in L SL; do \
	        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CELL_MODEL_DIR)/$${base}_$$vt.v || exit 1; \
	    done; \
	done
	@ls $(CELL_MODEL_DIR)/*.v > $@

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# A metal-only ECO must keep the chains of its start: OWN_SCAN_SAME names the
# start's netlist, whose flop order each chain must repeat.
# $(1) netlist, $(2) output folder, $(3) order file to repeat or nothing
scan_shift_run = $(PYTHON) scripts/scan_chains.py --netlist $(1) --lefs "$(LAYOUT_LEFS)" \
                     --out $(2)/scan_chains.svh $(if $(SCAN_CHAIN_REPORT),--report $(SCAN_CHAIN_REPORT)) \
                     --order-out $(2)/scan_order.txt $(if $(3),--same-as $(3)) && \
                 { cat $(CELL_MODEL_DIR)/cells.f; echo $(MACRO_MODELS) $(1) scripts/scan_shift_tb.sv | tr ' ' '\n'; } \
                     > $(2)/sources.f && \
                 $(call GATE_SIM_RUN,scan_shift_tb,$(2),$(2)/sources.f)

SCAN_SAME_ORDER   := $(OWN_OUT)/scan_start/scan_order.txt

own_scan_shift: $(CELL_MODEL_DIR)/cells.f
	$(call need_file,$(OWN_NETLIST))
	$(if $(OWN_SCAN_SAME),$(call run_logged,$(OWN_OUT)/scan_start/scan_chains.log,\
	    $(PYTHON) scripts/scan_chains.py --netlist $(OWN_SCAN_SAME) --lefs "$(LAYOUT_LEFS)" \
	        --out $(OWN_OUT)/scan_start/scan_chains.svh --order-out $(SCAN_SAME_ORDER),^scan_chains))
	$(call run_logged,$(OWN_OUT)/scan/scan_shift.log,\
	    $(call scan_shift_run,$(OWN_NETLIST),$(OWN_OUT)/scan,$(if $(OWN_SCAN_SAME),$(SCAN_SAME_ORDER))),^chain +[0-9]|^scan)

# ----------------------------------------------------------------------------
# Control outputs after reset from X
# ----------------------------------------------------------------------------
# Each bus wiring is run: ready from an interconnect, and ready from this
# slave alone.
RESET_X_BUSES     ?= interconnect direct

# $(1) netlist, $(2) output folder, $(3) bus wiring
reset_x_run = { cat $(CELL_MODEL_DIR)/cells.f; echo $(MACRO_MODELS) $(1) scripts/reset_x_tb.sv | tr ' ' '\n'; } \
                  > $(2)/sources.f && \
              $(call GATE_SIM_RUN,reset_x_tb,$(2),$(2)/sources.f) +bus=$(3) \
                  +core_period_ns=$(shell $(PYTHON) -c "print($(CORE_CLK_PERIOD_PS) / 1000)")

own_reset_x: $(CELL_MODEL_DIR)/cells.f
	$(call need_file,$(OWN_NETLIST))
	@mkdir -p $(OWN_OUT)/reset_x
	@failed=0; for bus in $(RESET_X_BUSES); do \
	    if ( $(call reset_x_run,$(OWN_NETLIST),$(OWN_OUT)/reset_x,$$bus) ) > $(OWN_OUT)/reset_x/$$bus.log 2>&1; then \
	        grep -E '^reset x' $(OWN_OUT)/reset_x/$$bus.log; \
	    else \
	        tail -n 14 $(OWN_OUT)/reset_x/$$bus.log; echo "failed, log in $(OWN_OUT)/reset_x/$$bus.log"; failed=1; \
	    fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Clock-tree slew at each corner and mode
# ----------------------------------------------------------------------------
# Each corner takes the slow corner's library list with its own corner name.
# The macros have one typical view for every corner.
SLEW_CORNERS      ?= SS TT FF
SLEW_MODES        ?= func shift
corner_libs        = $(subst _SS_,_$(1)_,$(LAYOUT_LIBS))

# $(1) DEF, $(2) SPEF or nothing, $(3) mode, $(4) corner, $(5) report
slew_run = SLEW_DEF=$(1) SLEW_SPEF="$(2)" SLEW_MODE=$(3) SLEW_CORNER=$(4) SLEW_REPORT=$(5) \
           SLEW_SDC=constraints/capers_cdr_$(3).sdc SLEW_LIBS="$(call corner_libs,$(4))" \
           $(OPENROAD) -exit scripts/clock_slew.tcl

own_clock_slew:
	$(call need_file,$(OWN_DEF))
	@for spef in $(foreach corner,$(SLEW_CORNERS),$(call own_spef,$(corner))); do \
	    test -f $$spef || { echo "own checks: $$spef is missing"; exit 1; }; \
	done
	@mkdir -p $(OWN_OUT)/slew
	@failed=0; \
	$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),\
	    log=$(OWN_OUT)/slew/$(mode)_$(corner).log; \
	    if ( $(call slew_run,$(OWN_DEF),$(call own_spef,$(corner)),$(mode),$(corner),$(OWN_OUT)/slew/$(mode)_$(corner).rpt) ) > $$log 2>&1; then \
	        grep -E '^clock slew' $$log; \
	    else \
	        grep -E '^clock slew|Error' $$log || tail -n 20 $$log; echo "failed, log in $$log"; failed=1; \
	    fi; )) \
	exit $$failed

# ----------------------------------------------------------------------------
# The flow's extraction against the sign-off's
# ----------------------------------------------------------------------------
# $(1) SPEF, $(2) report
parasitics_run     = $(PYTHON) scripts/spef_compare.py --spef $(1) \
                         --reference $(foreach corner,$(SLEW_CORNERS),$(call own_spef,$(corner))) --report $(2)

own_parasitics:
	@test -n "$(OWN_RC_SPEFS)" || { echo "own checks: no extraction to compare on $(OWN_STAGE)"; exit 1; }
	@failed=0; for spef in $(OWN_RC_SPEFS); do \
	    name=$$(echo $$spef | tr '/' '_'); \
	    if ! $(call parasitics_run,$$spef,$(OWN_OUT)/parasitics_$$name.rpt); then failed=1; fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Vt mix, utilization and keep-out
# ----------------------------------------------------------------------------
# The RVT floor binds only after the leakage ECO, whose check sets RVT_MIN.
SLVT_MAX          ?= 0.35
RVT_MIN           ?=

# $(1) DEF, $(2) report
vt_mix_run = $(OPENROAD) -python -exit scripts/vt_mix.py --def $(1) --lefs "$(LAYOUT_LEFS)" \
                 --slvt-max $(SLVT_MAX) $(if $(RVT_MIN),--rvt-min $(RVT_MIN)) --report $(2)

own_vt_mix:
	$(call need_file,$(OWN_DEF))
	$(call run_logged,$(OWN_OUT)/vt_mix.log,$(call vt_mix_run,$(OWN_DEF),$(OWN_OUT)/vt_mix.rpt),^(Vt|SLVT|LVT|RVT|total|vt_mix))

# The floorplan, scan and spare check of the layout under check. The spares
# of every stage are held to the spare stage's listing of the base layout.
# The compact derivatives are held to their own targets, with their settings
# read over the released ones, and the low-power derivative's macro clock
# pins each to its own gate.
# $(1) DEF, $(2) plan, $(3) synchronizer list, $(4) spare listing, $(5) report,
# $(6) the ECO's list of used spares or nothing
ifneq ($(filter $(GRADE),$(COMPACT_FAMILY)),)
LAYOUT_CHECK_TARGETS ?= --targets compact --settings flow/settings.tcl --settings flow/compact/settings.tcl \
                        $(if $(filter $(GRADE),$(LP)),--macro-gates)
endif
layout_check_run = $(CHECK_RUN) --def $(1) --plan $(2) --sync $(3) --lefs "$(LAYOUT_LEFS)" --spares $(4) --report $(5) \
                       $(if $(6),--spares-used $(6)) $(LAYOUT_CHECK_TARGETS)

own_layout:
	$(call need_file,$(OWN_DEF))
	$(call need_file,$(OWN_SPARES))
	$(if $(OWN_SPARES_USED),$(PYTHON) eco/metal_eco.py used --work $(METAL_WORK) --out $(OWN_SPARES_USED))
	$(call run_logged,$(OWN_OUT)/check_layout.log,\
	    $(call layout_check_run,$(OWN_DEF),$(OWN_PLAN),$(OWN_SYNC),$(OWN_SPARES),$(OWN_OUT)/check_layout.rpt,$(OWN_SPARES_USED)),^(function cells|utilization|density|keep-out|spare|check_layout))

# Each bad layout must be refused for its own fault: $(1) DEF, $(2) plan,
# $(3) synchronizer list, $(4) spare listing, $(5) output folder, $(6) the
# ECO's list of used spares or nothing. With a list, an unused spare added
# to it must be refused too.
define layout_bad_cases
	@mkdir -p $(5)
	@$(PYTHON) scripts/make_bad_def.py $(1) $(2) $(5)/keepout_cell.def
	$(call expect_failure,$(5)/keepout_cell.log,\
	    $(call layout_check_run,$(5)/keepout_cell.def,$(2),$(3),$(4),$(5)/keepout_cell.rpt,$(6)),layout keep-out cell,^keep-out cells +FAIL)
	@$(PYTHON) scripts/make_bad_inputs.py spare-moved $(1) $(5)/spare_moved.def
	$(call expect_failure,$(5)/spare_moved.log,\
	    $(call layout_check_run,$(5)/spare_moved.def,$(2),$(3),$(4),$(5)/spare_moved.rpt,$(6)),layout spare moved,^spare places: spare_.* moved)
	@$(PYTHON) scripts/make_bad_inputs.py spare-untied $(1) $(5)/spare_untied.def
	$(call expect_failure,$(5)/spare_untied.log,\
	    $(call layout_check_run,$(5)/spare_untied.def,$(2),$(3),$(4),$(5)/spare_untied.rpt,$(6)),layout spare untied,^spare ties: spare_.*_nand2_0 A is unconnected)
	@$(PYTHON) scripts/make_bad_inputs.py spare-net $(1) $(5)/spare_net.def
	$(call expect_failure,$(5)/spare_net.log,\
	    $(call layout_check_run,$(5)/spare_net.def,$(2),$(3),$(4),$(5)/spare_net.rpt,$(6)),layout spare on a function net,^spare ties: spare_.*_nor2_0 A is on .* not spare_.*_zero)
$(if $(filter --macro-gates,$(LAYOUT_CHECK_TARGETS)),
	@$(PYTHON) scripts/make_bad_inputs.py macro-clock-tree $(1) $(5)/macro_clock_tree.def
	$(call expect_failure,$(5)/macro_clock_tree.log,\
	    $(call layout_check_run,$(5)/macro_clock_tree.def,$(2),$(3),$(4),$(5)/macro_clock_tree.rpt,$(6)),layout macro clock pin on the tree,^macro clock gates: u_accum_x.u_bank0.u_macro/rclk is .* not from u_accum_x.u_bank0.u_gate_rclk.u_icg))
$(if $(6),
	@{ cat $(6); echo spare_front_end_00_nand2_0; } > $(5)/spares_used.txt
	$(call expect_failure,$(5)/spare_unused.log,\
	    $(call layout_check_run,$(1),$(2),$(3),$(4),$(5)/spare_unused.rpt,$(5)/spares_used.txt),layout spare listed as used,^spares used by the ECO: .*spare_front_end_00_nand2_0 has every input on its tie net))
endef

own_layout_bad:
	$(call need_file,$(OWN_DEF))
	$(call need_file,$(OWN_SPARES))
	$(if $(OWN_SPARES_USED),$(PYTHON) eco/metal_eco.py used --work $(METAL_WORK) --out $(OWN_SPARES_USED))
	$(call layout_bad_cases,$(OWN_DEF),$(OWN_PLAN),$(OWN_SYNC),$(OWN_SPARES),$(BAD_DIR)/layout,$(OWN_SPARES_USED))

# ----------------------------------------------------------------------------
# Footprint of the hand-off LEF
# ----------------------------------------------------------------------------
# Either grade must drop into the same place at the top, so the grade's LEF
# keeps the released LEF's outline, pins and keep-out. The LEF is the one
# that make handoff built, and it is never rebuilt here.
FOOTPRINT_REFERENCE ?= handoff/$(DESIGN_TOP).lef

# $(1) LEF
footprint_run = $(PYTHON) scripts/lef_footprint.py --lef $(1) --reference $(FOOTPRINT_REFERENCE) --macro $(DESIGN_TOP)

own_footprint:
	$(call run_logged,$(OWN_DIR)/footprint.log,$(call footprint_run,$(HANDOFF_TOP).lef),^lef_footprint)

# ----------------------------------------------------------------------------
# Each check refuses a bad input
# ----------------------------------------------------------------------------
BAD_DIR           := $(OWN_OUT)/bad
BAD_SLEW_MODE     ?= func
BAD_SLEW_CORNER   ?= SS

own_checks_bad: $(CELL_MODEL_DIR)/cells.f own_layout_bad
	$(call need_file,$(OWN_NETLIST))
	$(call need_file,$(OWN_DEF))
	@mkdir -p $(BAD_DIR)/scan $(BAD_DIR)/reset_x $(BAD_DIR)/slew
	@$(PYTHON) scripts/make_bad_inputs.py scan-enable $(OWN_NETLIST) $(BAD_DIR)/scan_enable.v --lefs "$(LAYOUT_LEFS)"
	$(call expect_failure,$(BAD_DIR)/scan/scan_shift.log,\
	    $(call scan_shift_run,$(BAD_DIR)/scan_enable.v,$(BAD_DIR)/scan),scan shift,chains failed)
	$(if $(OWN_SCAN_SAME),$(call need_file,$(SCAN_SAME_ORDER)))
	$(if $(OWN_SCAN_SAME),@awk '$$2 == 0 { tmp = $$3; $$3 = $$4; $$4 = tmp } { print }' $(SCAN_SAME_ORDER) > $(BAD_DIR)/scan_order.txt)
	$(if $(OWN_SCAN_SAME),$(call expect_failure,$(BAD_DIR)/scan/scan_order.log,\
	    $(PYTHON) scripts/scan_chains.py --netlist $(OWN_NETLIST) --lefs "$(LAYOUT_LEFS)" \
	        --out $(BAD_DIR)/scan/order.svh --same-as $(BAD_DIR)/scan_order.txt,scan order,chain 0 differs from .* at flop 0))
	@$(PYTHON) scripts/make_bad_inputs.py reset-loop $(OWN_NETLIST) $(BAD_DIR)/reset_loop.v --lefs "$(LAYOUT_LEFS)"
	$(call expect_failure,$(BAD_DIR)/reset_x/interconnect.log,\
	    $(call reset_x_run,$(BAD_DIR)/reset_loop.v,$(BAD_DIR)/reset_x,interconnect),reset x,phase_valid is)
	@$(PYTHON) scripts/make_bad_inputs.py weak-clock $(OWN_DEF) $(BAD_DIR)/weak_clock.def
	$(call expect_failure,$(BAD_DIR)/slew/weak_clock.log,\
	    $(call slew_run,$(BAD_DIR)/weak_clock.def,$(call own_spef,$(BAD_SLEW_CORNER)),$(BAD_SLEW_MODE),$(BAD_SLEW_CORNER),$(BAD_DIR)/slew/weak_clock.rpt),clock slew,clock pins over)
	@$(PYTHON) scripts/make_bad_inputs.py spef-net $(firstword $(OWN_RC_SPEFS)) $(BAD_DIR)/changed_net.spef
	$(call expect_failure,$(BAD_DIR)/parasitics.log,\
	    $(call parasitics_run,$(BAD_DIR)/changed_net.spef,$(BAD_DIR)/parasitics.rpt),parasitics,1 nets differ)
	@$(PYTHON) scripts/make_bad_inputs.py slvt $(OWN_DEF) $(BAD_DIR)/slvt.def
	$(call expect_failure,$(BAD_DIR)/vt_mix.log,$(call vt_mix_run,$(BAD_DIR)/slvt.def,$(BAD_DIR)/vt_mix.rpt),Vt mix,SLVT .* is over)
	@$(PYTHON) scripts/make_bad_inputs.py lef-pin $(FOOTPRINT_REFERENCE) $(BAD_DIR)/pin.lef --lefs "$(TECH_LEF)"
	$(call expect_failure,$(BAD_DIR)/footprint.log,$(call footprint_run,$(BAD_DIR)/pin.lef),LEF footprint,pin phase_valid: .* moved)

# ----------------------------------------------------------------------------
# Picture of the spare groups
# ----------------------------------------------------------------------------
# doc/img/GRADE_spares.png is generated by scripts/spares_picture.py from the
# grade's final DEF and committed with it. The picture must refuse a DEF
# without spares.
SPARES_PICTURE_DEF ?= $(RESULTS_DIR)/final.def
SPARES_PICTURE     ?= doc/img/$(GRADE)_spares.png
SPARES_PICTURE_BAD := $(OWN_DIR)/spares_picture_bad

# $(1) DEF, $(2) picture
spares_picture_run = $(KLAYOUT_PYTHON) scripts/spares_picture.py --def $(1) --plan $(PLAN) \
                         --lefs "$(LAYOUT_LEFS)" --top $(GRADE) --out $(2)

spares_picture:
	$(call need_file,$(SPARES_PICTURE_DEF))
	$(call spares_picture_run,$(SPARES_PICTURE_DEF),$(SPARES_PICTURE))

spares_picture_bad:
	$(call need_file,$(SPARES_PICTURE_DEF))
	@mkdir -p $(SPARES_PICTURE_BAD)
	grep -v -E '^ +- spare_' $(SPARES_PICTURE_DEF) > $(SPARES_PICTURE_BAD)/no_spares.def
	$(call expect_failure,$(SPARES_PICTURE_BAD)/no_spares.log,\
	    $(call spares_picture_run,$(SPARES_PICTURE_BAD)/no_spares.def,$(SPARES_PICTURE_BAD)/no_spares.png),spares picture,holds no spare group)

# ----------------------------------------------------------------------------
# IR drop at the macro clock buffers
# ----------------------------------------------------------------------------
# The compact derivatives place their macro clock buffers at strap stacks, so
# their drop is listed from the sign-off run's voltage files of both rails.
# The compact names each buffer by its macro, the low-power derivative by the
# pin that it drives. The list must refuse voltage files that have lost the
# buffers.
.PHONY: own_buffer_drop own_buffer_drop_bad

BUFFER_DROP_NAMES := $(if $(filter $(GRADE),$(LP)),--pin-names)
BUFFER_DROP_LINES := $(if $(filter $(GRADE),$(LP)),clkbuf_.*_(u_bank[0-9]+_[rw]clk|u_phasor_clk)\b,clkbuf_.*_u_macro)
buffer_drop_run    = $(PYTHON) scripts/buffer_drop.py --ir $(1) $(BUFFER_DROP_NAMES)

own_buffer_drop:
	$(call run_logged,$(OWN_OUT)/buffer_drop.rpt,$(call buffer_drop_run,$(OWN_SIGNOFF)/ir),.)

own_buffer_drop_bad:
	@mkdir -p $(BAD_DIR)/ir
	@for rail in VDD VSS; do grep -v -E '$(BUFFER_DROP_LINES)' $(OWN_SIGNOFF)/ir/$$rail.voltage.csv > $(BAD_DIR)/ir/$$rail.voltage.csv; done
	$(call expect_failure,$(BAD_DIR)/buffer_drop.log,$(call buffer_drop_run,$(BAD_DIR)/ir),buffer drop,0 VDD and 0 VSS instances match)

ifneq ($(filter $(GRADE),$(COMPACT_FAMILY)),)
ifneq ($(OWN_STAGE),place)
own_checks: own_buffer_drop
own_checks_bad: own_buffer_drop_bad
endif
endif
