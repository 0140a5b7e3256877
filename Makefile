# ============================================================================
# Makefile : capers_cdr from RTL to GDS and sign-off
# ============================================================================
# A stage runs only when the content of its inputs has changed: each output
# has a stamp (OUTPUT.sha256) of its input files and settings.

DESIGN_TOP   := capers_cdr
LANES        ?= 5
THREADS      ?= 4
PYTHON       ?= python3
OPENROAD     ?= openroad

# The router's own extraction guesses the layer resistances from their sizes,
# and gave 11% more capacitance in total than the sign-off's extraction, so
# OpenROAD extracts, on one thread.
EXTRACT_RUN  ?= $(OPENROAD) -no_splash -threads 1 -exit

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# Both grades build the frozen RTL, each into folders of its own name. GRADE
# is the name of the closed layout's sign-off configuration, and the core_clk
# period comes from the grade's design description. design_fast.json is
# written from design.json by make grade_designs and committed.
GRADE        ?= capers_cdr
GRADES       := capers_cdr capers_cdr_fast

GRADE_DESIGN_capers_cdr           := design.json
GRADE_DESIGN_capers_cdr_fast      := design_fast.json
GRADE_PERIOD_NS_capers_cdr_fast   := 0.8
GRADE_HANDOFF_capers_cdr          := handoff
GRADE_HANDOFF_capers_cdr_fast     := handoff/capers_cdr_fast

# The compact derivative builds revision B's patched copy, which make revb
# writes with the derivative's design description. That description names
# the derivative's own settings, and a stage script in their folder takes the
# place of the one in flow/.
COMPACT                           := capers_cdr_compact
GRADE_DESIGN_capers_cdr_compact   := build/revb/design_compact.json
GRADE_HANDOFF_capers_cdr_compact  := handoff/capers_cdr_compact
FLOOR_EXTRA_capers_cdr_compact    := flow/floorplan.py flow/pins.py flow/compact/pin_table.py flow/compact/pin_table.csv handoff/capers_cdr.lef

# The low-power derivative builds the copy that make lp writes, revision B's
# with the macro clock gating patch. It takes the compact's settings and
# stage files, and a stage script in flow/lp takes the place of both.
LP                                := capers_cdr_lp
GRADE_DESIGN_capers_cdr_lp        := build/lp/design_lp.json
GRADE_HANDOFF_capers_cdr_lp       := handoff/capers_cdr_lp
FLOOR_EXTRA_capers_cdr_lp         := $(FLOOR_EXTRA_capers_cdr_compact)
STAGE_DIRS_capers_cdr_lp          := flow/lp/ flow/compact/
COMPACT_FAMILY                    := $(COMPACT) $(LP)

GRADE_DESIGN := $(or $(GRADE_DESIGN_$(GRADE)),$(error GRADE=$(GRADE) is not one of $(GRADES) $(COMPACT) $(LP)))
comma        := ,
design_key    = $(if $(wildcard $(GRADE_DESIGN)),$(shell $(PYTHON) -c 'import json; design = json.load(open("$(GRADE_DESIGN)")); print($(1))'))
CORE_CLK_PERIOD_PS := $(call design_key,"%g" % round(1000 * design["clocks"][0]["period_ns"]$(comma) 3))
FLOW_CONFIG  := $(or $(call design_key,design["flow"]["config"]),flow/settings.tcl)
FLOW_STAGES  := $(or $(STAGE_DIRS_$(GRADE)),$(dir $(FLOW_CONFIG)))
stage_file    = $(firstword $(wildcard $(addsuffix $(1),$(FLOW_STAGES))) flow/$(1))

BUILD_DIR    := build/$(GRADE)
RESULTS_DIR  := $(BUILD_DIR)
REPORTS_DIR  := $(BUILD_DIR)/reports
LOGS_DIR     := $(BUILD_DIR)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The RTL list is the one that sign-off reads, in its order.
RTL_FILES    ?= $(call design_key," ".join(design["files"]))
SDC_FUNC     ?= constraints/capers_cdr_func.sdc
SDC_SHIFT    ?= constraints/capers_cdr_shift.sdc
SDC_FILES    := $(sort $(SDC_FUNC) $(wildcard $(dir $(SDC_FUNC))*.sdc))

# ----------------------------------------------------------------------------
# Kit views at the slow corner
# ----------------------------------------------------------------------------
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
cell_libs     = $(foreach vt,$(1),$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                  OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib \
                  SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group)))

MACROS       := fakeregfile_64x64 fakeram7_64x256
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS   := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
CELL_LEFS    := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef

# Synthesis maps to LVT and RVT. Flops without a scan twin stay out, so that
# every register becomes DFFHQN, which the layout swaps for SDFH.
SYNTH_CELL_LIBS := $(call cell_libs,L R)
LAYOUT_LIBS     := $(call cell_libs,L R SL) $(MACRO_LIBS)
LAYOUT_LEFS     := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
CONGESTED_CELLS := *x1p*_ASAP7* *xp*_ASAP7*
UNSCANNED_FLOPS := DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQNx1* DHL* DLL*
SYNTH_DONT_USE  := $(CONGESTED_CELLS) $(UNSCANNED_FLOPS) SDF*
LAYOUT_DONT_USE := $(CONGESTED_CELLS) $(UNSCANNED_FLOPS) SDFL* ICG*

export DESIGN_TOP GRADE LANES THREADS PLATFORM_DIR RESULTS_DIR REPORTS_DIR SDC_FUNC SDC_SHIFT EXTRACT_RUN
export CORE_CLK_PERIOD_PS FLOW_CONFIG
export PYTHONDONTWRITEBYTECODE = 1
export LAYOUT_LEFS LAYOUT_LIBS LAYOUT_DONT_USE
export SYNTH_RTL = $(RTL_FILES)
export SYNTH_SDC = $(SDC_FUNC)
export SYNTH_SDC_DIR SYNTH_EFFORT SYNTH_CELL_LIBS SYNTH_DONT_USE
export SYNTH_MACRO_LIBS = $(MACRO_LIBS)
export SYNTH_THREADS = $(THREADS)
export SYNTH_NETLIST = $(RESULTS_DIR)/1_synth.v
export SYNTH_REPORTS = $(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
STAMP        := $(PYTHON) flow/stamp.py
SETTINGS     := $(sort flow/settings.tcl $(FLOW_CONFIG)) flow/common.tcl flow/checks.tcl
PLAN         := $(RESULTS_DIR)/2_floorplan_plan.tcl

SYNTH_IN     := $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk flow/sync_list.py
SYNTH_VARS   := LANES=$(LANES) CORE_CLK_PERIOD_PS=$(CORE_CLK_PERIOD_PS) EFFORT=$(SYNTH_EFFORT) "LIBS=$(SYNTH_CELL_LIBS) $(MACRO_LIBS)" \
                "DONT_USE=$(SYNTH_DONT_USE)"
FLOOR_IN     := $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/1_synth.sync $(SDC_FILES) $(SETTINGS) \
                $(call stage_file,floorplan.py) $(call stage_file,pins.py) flow/flowlib.py $(FLOOR_EXTRA_$(GRADE)) $(call stage_file,floorplan.tcl) $(call stage_file,pins.tcl) $(call stage_file,scan_swap.tcl)
PDN_IN       := $(RESULTS_DIR)/2_floorplan.odb $(SDC_FILES) $(SETTINGS) $(call stage_file,pdn.tcl)
SPARES_IN    := $(RESULTS_DIR)/3_pdn.odb $(PLAN) $(SDC_FILES) $(SETTINGS) $(call stage_file,spares.tcl)
GPL_IN       := $(RESULTS_DIR)/3_spares.odb $(SDC_FILES) $(SETTINGS) $(call stage_file,gpl.tcl)
SCAN_IN      := $(RESULTS_DIR)/4_gpl.odb $(RESULTS_DIR)/1_synth.sync $(SDC_FILES) $(SETTINGS) $(call stage_file,scan.tcl)
DPL_IN       := $(RESULTS_DIR)/5_scan.odb $(PLAN) $(SDC_FILES) $(SETTINGS) $(call stage_file,dpl.tcl) $(call stage_file,reports.tcl)
LAYOUT_VARS  := THREADS=$(THREADS) GRADE=$(GRADE) CORE_CLK_PERIOD_PS=$(CORE_CLK_PERIOD_PS) "LIBS=$(LAYOUT_LIBS)" "DONT_USE=$(LAYOUT_DONT_USE)"

# Runs a stage unless its stamp matches: $(1) output, $(2) stamp words,
# $(3) log name, $(4) command
define run_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR)
	@if $(STAMP) check $(1) $(2); then \
	    echo "$(3): up to date"; \
	else \
	    echo "$(3): running, log in $(LOGS_DIR)/$(3).log"; \
	    start=$$(date +%s); \
	    if ! ( $(4) ) > $(LOGS_DIR)/$(3).log 2>&1; then \
	        tail -n 25 $(LOGS_DIR)/$(3).log; echo "$(3): failed"; exit 1; \
	    fi; \
	    $(STAMP) write $(1) $(2); \
	    echo "$(3): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan pins pdn spares gpl scan place dpl check check_bad_input versions clean_layout

synth:
	$(call run_stage,$(RESULTS_DIR)/1_synth.v,$(SYNTH_VARS) -- $(SYNTH_IN),1_synth,\
	    $(SYNTH_RUN) && $(call SYNTH_HIER_RUN,$(RESULTS_DIR)/1_synth_hier.v) && \
	    $(PYTHON) flow/sync_list.py $(RESULTS_DIR)/1_synth_hier.v $(DESIGN_TOP) $(RESULTS_DIR)/1_synth.sync cdr_sync cdr_reset_sync)

floorplan pins: synth
	$(call run_stage,$(RESULTS_DIR)/2_floorplan.odb,$(LAYOUT_VARS) -- $(FLOOR_IN),2_floorplan,\
	    $(PYTHON) $(call stage_file,floorplan.py) $(FLOW_CONFIG) $(RESULTS_DIR)/1_synth.v $(PLAN) \
	        $(REPORTS_DIR)/2_floorplan.rpt $(CELL_LEFS) $(MACRO_LEFS) && \
	    $(PYTHON) $(call stage_file,pins.py) $(FLOW_CONFIG) $(RESULTS_DIR)/1_synth.v $(PLAN) \
	        $(RESULTS_DIR)/2_floorplan_pins.tcl && \
	    $(LAYOUT_RUN) $(call stage_file,floorplan.tcl))

pdn: floorplan
	$(call run_stage,$(RESULTS_DIR)/3_pdn.odb,$(LAYOUT_VARS) -- $(PDN_IN),3_pdn,$(LAYOUT_RUN) $(call stage_file,pdn.tcl))

spares: pdn
	$(call run_stage,$(RESULTS_DIR)/3_spares.odb,$(LAYOUT_VARS) -- $(SPARES_IN),3_spares,$(LAYOUT_RUN) $(call stage_file,spares.tcl))

gpl: spares
	$(call run_stage,$(RESULTS_DIR)/4_gpl.odb,$(LAYOUT_VARS) -- $(GPL_IN),4_gpl,$(LAYOUT_RUN) $(call stage_file,gpl.tcl))

scan: gpl
	$(call run_stage,$(RESULTS_DIR)/5_scan.odb,$(LAYOUT_VARS) -- $(SCAN_IN),5_scan,$(LAYOUT_RUN) $(call stage_file,scan.tcl))

place dpl: scan
	$(call run_stage,$(RESULTS_DIR)/6_dpl.odb,$(LAYOUT_VARS) -- $(DPL_IN),6_dpl,$(LAYOUT_RUN) $(call stage_file,dpl.tcl))
	@cat $(REPORTS_DIR)/6_dpl_clocks.rpt

# ----------------------------------------------------------------------------
# Floorplan and scan check of the placed design
# ----------------------------------------------------------------------------
CHECK_RUN = $(OPENROAD) -python -exit scripts/check_layout.py

check: place
	$(CHECK_RUN) --def $(RESULTS_DIR)/6_dpl.def --plan $(PLAN) --sync $(RESULTS_DIR)/1_synth.sync \
	    --lefs "$(LAYOUT_LEFS)" --spares $(RESULTS_DIR)/3_spares.txt --report $(REPORTS_DIR)/check_layout.rpt \
	    $(LAYOUT_CHECK_TARGETS)

# The check must refuse a placed design with a cell moved into the keep-out,
# a spare moved, a spare input untied and one on a function net.
check_bad_input: place
	$(call layout_bad_cases,$(RESULTS_DIR)/6_dpl.def,$(PLAN),$(RESULTS_DIR)/1_synth.sync,$(RESULTS_DIR)/3_spares.txt,$(BUILD_DIR)/bad)

versions:
	@$(TOOL_VERSIONS)

clean_layout:
	rm -rf $(BUILD_DIR) $(LEAK_DIR)

# ----------------------------------------------------------------------------
# Back end: clock tree to GDS
# ----------------------------------------------------------------------------
# From the clock tree on, setup is repaired and reported at the slow corner
# and hold at the fast one, so these stages read both.
fast_libs        = $(foreach vt,$(1),$(foreach group,AO_$(vt)VT_FF_nldm_211120.lib.gz INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
                     OA_$(vt)VT_FF_nldm_211120.lib.gz SEQ_$(vt)VT_FF_nldm_220123.lib \
                     SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group)))
LAYOUT_FAST_LIBS := $(call fast_libs,L R SL) $(MACRO_LIBS)
CELL_GDS         := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH     := $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_PYTHON   ?= $(PYTHON_EXE)

# The kit ships no layout for the register files or the phasor memory, so
# they stay empty cells in the GDS.
GDS_ALLOW_EMPTY  := fake.*

export LAYOUT_FAST_LIBS

BACK_SETTINGS := $(SETTINGS) flow/corners.tcl flow/clocks.tcl $(call stage_file,reports.tcl)
BACK_VARS     := $(LAYOUT_VARS) "FAST_LIBS=$(LAYOUT_FAST_LIBS)"
CTS_IN        := $(RESULTS_DIR)/6_dpl.odb $(SDC_FILES) $(BACK_SETTINGS) $(call stage_file,cts.tcl) $(wildcard $(addsuffix taps.tcl,$(FLOW_STAGES)))
REPAIR_IN     := $(RESULTS_DIR)/7_cts.odb $(PLAN) $(SDC_FILES) $(BACK_SETTINGS) $(call stage_file,repair.tcl)
GRT_IN        := $(RESULTS_DIR)/8_repair.odb $(PLAN) $(SDC_FILES) $(BACK_SETTINGS) $(call stage_file,grt.tcl)
ROUTE_IN      := $(RESULTS_DIR)/9_grt.odb $(SDC_FILES) $(BACK_SETTINGS) $(call stage_file,route.tcl)
FILL_IN       := $(RESULTS_DIR)/10_route.odb $(SDC_FILES) $(BACK_SETTINGS) $(call stage_file,fill.tcl)
FINAL_IN      := $(RESULTS_DIR)/11_fill.odb $(SDC_FILES) $(BACK_SETTINGS) $(call stage_file,final.tcl) $(call stage_file,extract.tcl)
GDS_IN        := $(RESULTS_DIR)/final.def flow/gds.py
IMAGE_IN      := $(RESULTS_DIR)/final.gds flow/image.py

.PHONY: cts repair grt route fill final gds image signoff

cts: place
	$(call run_stage,$(RESULTS_DIR)/7_cts.odb,$(BACK_VARS) -- $(CTS_IN),7_cts,$(LAYOUT_RUN) $(call stage_file,cts.tcl))
	@cat $(REPORTS_DIR)/7_cts_arrivals.rpt

repair: cts
	$(call run_stage,$(RESULTS_DIR)/8_repair.odb,$(BACK_VARS) -- $(REPAIR_IN),8_repair,$(LAYOUT_RUN) $(call stage_file,repair.tcl))
	@cat $(REPORTS_DIR)/8_repair_corners.rpt

grt: repair
	$(call run_stage,$(RESULTS_DIR)/9_grt.odb,$(BACK_VARS) -- $(GRT_IN),9_grt,$(LAYOUT_RUN) $(call stage_file,grt.tcl))
	@cat $(REPORTS_DIR)/9_grt_corners.rpt

route: grt
	$(call run_stage,$(RESULTS_DIR)/10_route.odb,$(BACK_VARS) -- $(ROUTE_IN),10_route,$(LAYOUT_RUN) $(call stage_file,route.tcl))

fill: route
	$(call run_stage,$(RESULTS_DIR)/11_fill.odb,$(BACK_VARS) -- $(FILL_IN),11_fill,$(LAYOUT_RUN) $(call stage_file,fill.tcl))

final: fill
	$(call run_stage,$(RESULTS_DIR)/final.odb,$(BACK_VARS) -- $(FINAL_IN),final,$(LAYOUT_RUN) $(call stage_file,final.tcl))
	@cat $(REPORTS_DIR)/final_corners.rpt $(REPORTS_DIR)/final_clock_slew.rpt

gds: final
	$(call run_stage,$(RESULTS_DIR)/final.gds,"CELL_GDS=$(CELL_GDS)" "LEFS=$(LAYOUT_LEFS)" LYT=$(KLAYOUT_TECH) -- $(GDS_IN),gds,\
	    $(KLAYOUT_PYTHON) flow/gds.py --def $(RESULTS_DIR)/final.def --lyt $(KLAYOUT_TECH) \
	        --lefs "$(LAYOUT_LEFS)" --gds "$(CELL_GDS)" --allow-empty '$(GDS_ALLOW_EMPTY)' \
	        --out $(RESULTS_DIR)/final.gds)

image: gds
	$(call run_stage,$(RESULTS_DIR)/layout.png,-- $(IMAGE_IN),image,\
	    $(KLAYOUT_PYTHON) flow/image.py --gds $(RESULTS_DIR)/final.gds --out $(RESULTS_DIR)/layout.png)

# The README's picture is committed, so it is made by hand from the final GDS.
.PHONY: picture
picture:
	$(KLAYOUT_PYTHON) flow/image.py --gds $(RESULTS_DIR)/final.gds --out doc/img/capers_cdr_layout.png --width 800

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every grade is rebuilt from nothing, revision B's metal-only ECO is made on
# its leakage ECO layout, the sign-off command judges the base, leakage ECO
# and revision B layouts, and the project's own checks run behind each run.
# GRADE picks the configurations of the targets below that sign off or check
# one grade.
SIGNOFF_CONFIG      ?= signoff/$(GRADE).toml
SIGNOFF_OUT         ?= build/signoff/$(GRADE)
SIGNOFF_LEAK_CONFIG ?= signoff/$(GRADE)_leak.toml
SIGNOFF_LEAK_OUT    ?= build/signoff/$(GRADE)_leak
SIGNOFF_JOBS        ?= 6
# --record, given by hand after a run that moves the main figures
SIGNOFF_FLAGS       ?=

# Sign-off runs at once. A revision B run of -j 6 peaked at 16.4 GB of
# summed memory, seven minutes in, when its first checks run side by side,
# so two fit the machine's 47 GB with the own checks beside them and a third
# would not. Each run's peak is written beside its log.
SIGNOFF_PARALLEL    ?= 2

# The hand-off views are built first, since every run holds the committed
# ones equal to them. The grades build side by side. Every run goes on when
# one before it fails, and any failure fails the target.
SIGNOFF_FAILED      ?= build/signoff.failed
SIGNOFF_STAGES      := final leak revb
SIGNOFF_CONFIGS     := $(foreach grade,$(GRADES),$(grade) $(grade)_leak $(grade)_revb) $(COMPACT) $(COMPACT)_leak $(LP) $(LP)_leak
# The derivatives have no metal-only stage and build in about half the time
# of a grade, so the low-power one starts first and the compact follows it.
BUILT_GRADES        := $(LP) $(GRADES) $(COMPACT)

# Grade and own-check stage of each configuration
$(foreach grade,$(GRADES),\
    $(eval CONFIG_GRADE_$(grade) := $(grade))$(eval CONFIG_STAGE_$(grade) := final)\
    $(eval CONFIG_GRADE_$(grade)_leak := $(grade))$(eval CONFIG_STAGE_$(grade)_leak := leak)\
    $(eval CONFIG_GRADE_$(grade)_revb := $(grade))$(eval CONFIG_STAGE_$(grade)_revb := revb))
CONFIG_GRADE_$(COMPACT)      := $(COMPACT)
CONFIG_STAGE_$(COMPACT)      := final
CONFIG_GRADE_$(COMPACT)_leak := $(COMPACT)
CONFIG_STAGE_$(COMPACT)_leak := leak
CONFIG_GRADE_$(LP)           := $(LP)
CONFIG_STAGE_$(LP)           := final
CONFIG_GRADE_$(LP)_leak      := $(LP)
CONFIG_STAGE_$(LP)_leak      := leak

# make signoff judges the configurations of SIGNOFF_LIST, all ten unless
# given. Every grade is rebuilt all the same, and the ten layouts are held to
# the digests of the release.
SIGNOFF_LIST        ?= $(SIGNOFF_CONFIGS)
SIGNOFF_UNKNOWN     := $(filter-out $(SIGNOFF_CONFIGS),$(SIGNOFF_LIST))
SIGNOFF_GRADES      := $(sort $(foreach config,$(SIGNOFF_LIST),$(CONFIG_GRADE_$(config))))

.PHONY: grade_designs grade_designs_check $(addprefix grade_build_,$(BUILT_GRADES)) $(addprefix grade_checks_,$(BUILT_GRADES)) \
        $(addprefix signoff_run_,$(SIGNOFF_CONFIGS)) $(addprefix signoff_config_,$(SIGNOFF_CONFIGS))

grade_designs:
	$(PYTHON) scripts/grade_design.py --period-ns $(GRADE_PERIOD_NS_capers_cdr_fast) --out $(GRADE_DESIGN_capers_cdr_fast)

grade_designs_check:
	$(PYTHON) scripts/grade_design.py --check --period-ns $(GRADE_PERIOD_NS_capers_cdr_fast) --out $(GRADE_DESIGN_capers_cdr_fast)

# ----------------------------------------------------------------------------
# Model cases
# ----------------------------------------------------------------------------
# tests/cases must be what the generator writes from the current model.
CASES_OUT     := build/cases
CASES_BAD     := build/cases_bad
cases_compare  = diff -r -q $(1) $(2)

.PHONY: cases_check cases_check_bad

cases_check:
	@rm -rf $(CASES_OUT)
	$(PYTHON) model/gen_cases.py --lanes $(LANES) --out $(CASES_OUT)
	@if $(call cases_compare,$(CASES_OUT),tests/cases); then \
	    echo "cases_check: tests/cases is the generator's output"; \
	else \
	    echo "cases_check: tests/cases differs from the generator's output"; exit 1; \
	fi

# A copy with one changed line must be refused, and so must the workload case
# with its first bin pair at 4560, where the slow corners' set arrives after
# the first window start at the 800 ps clocks, and the resets case with core
# resets of 12 cycles, which take in only 3 hclk cycles at some phases there.
cases_check_bad: cases_check
	@rm -rf $(CASES_BAD)
	@mkdir -p $(CASES_BAD)
	@cp -R tests/cases $(CASES_BAD)/copy
	@sed -i -e 's/^LAT /LAT 1/' $(CASES_BAD)/copy/workload.exp
	$(call expect_failure,$(CASES_BAD)/compare.log,\
	    $(call cases_compare,$(CASES_OUT),$(CASES_BAD)/copy),cases_check_bad,workload.exp .*differ)
	$(call expect_failure,$(CASES_BAD)/workload_4560.log,\
	    $(PYTHON) model/gen_cases.py --lanes $(LANES) --case workload --workload-first-pair 4560 \
	        --out $(CASES_BAD)/workload_4560,cases_ratio_bad,FAIL workload .*hclk 2500/800)
	$(call expect_failure,$(CASES_BAD)/resets_12.log,\
	    $(PYTHON) model/gen_cases.py --lanes $(LANES) --case resets --core-reset-cycles 12 \
	        --out $(CASES_BAD)/resets_12,cases_reset_bad,FAIL resets .*hclk 2500/800.*under 12 core and 4 hclk)

# The grades go side by side, and each grade's own steps one at a time.
# Revision B starts from the rebuilt leakage ECO layout, whose digest the
# metal stage holds to the committed one.
$(addprefix grade_build_,$(GRADES)): grade_build_%:
	$(MAKE) -j 1 GRADE=$* clean_layout
	$(MAKE) -j 1 GRADE=$* image leak_gds
	$(MAKE) -j 1 GRADE=$* handoff
	$(MAKE) -j 1 GRADE=$* metal metal_synth
	$(MAKE) -j 1 GRADE=$* handoff_revb

# The derivatives have no revision B stage, since revision B is in their RTL.
$(addprefix grade_build_,$(COMPACT_FAMILY)): grade_build_%:
	$(MAKE) -j 1 GRADE=$* clean_layout
	$(MAKE) -j 1 GRADE=$* image leak_gds
	$(MAKE) -j 1 GRADE=$* handoff

# The low-power derivative's LEF must equal the compact's committed one but
# for its header, and its macro accesses revision B's.
$(addprefix grade_checks_,$(COMPACT_FAMILY)): grade_checks_%: signoff_config_%_leak
	$(MAKE) -j 1 GRADE=$* handoff-bad || touch $(SIGNOFF_FAILED)
	$(if $(filter $(LP),$*),$(MAKE) -j 1 GRADE=$* lp_lef_equal lp_lef_equal_bad || touch $(SIGNOFF_FAILED))
	$(if $(filter $(LP),$*),$(MAKE) -j 1 access_check access_check_bad || touch $(SIGNOFF_FAILED))

# Checks of the grade's hand-off and ECO: the hand-off views' bad copies,
# revision B's LEF, the start digest, the proof of revision B's netlist and
# the ECO's shapes, whose DRC reads the windows that the leakage ECO's
# sign-off run judged
$(addprefix grade_checks_,$(GRADES)): grade_checks_%: signoff_config_%_leak
	$(MAKE) -j 1 GRADE=$* handoff-bad || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 1 GRADE=$* handoff_revb-bad revb_lef_equal revb_lef_equal_bad || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 1 GRADE=$* metal_digest_bad metal_equivalence_bad || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 1 GRADE=$* metal_drc metal_drc_bad || touch $(SIGNOFF_FAILED)

# The configuration sets the grade's period in its modes, so none is
# inherited from this make's environment.
$(addprefix signoff_run_,$(SIGNOFF_CONFIGS)): signoff_run_%:
	@mkdir -p build/signoff
	env -u CORE_CLK_PERIOD_PS $(PYTHON) scripts/peak_memory.py --out build/signoff/$*.peak --series build/signoff/$*.memory.csv -- \
	    signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$* \
	    > build/signoff/$*.log 2>&1 || touch $(SIGNOFF_FAILED)
	@cat build/signoff/$*.peak
	@tail -n 60 build/signoff/$*.log

# Each run, then the own checks that read its parasitics, and their bad inputs
$(addprefix signoff_config_,$(SIGNOFF_CONFIGS)): signoff_config_%:
	$(MAKE) signoff_run_$*
	$(MAKE) -j 1 GRADE=$(CONFIG_GRADE_$*) OWN_STAGE=$(CONFIG_STAGE_$*) own_checks || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 1 GRADE=$(CONFIG_GRADE_$*) OWN_STAGE=$(CONFIG_STAGE_$*) own_checks_bad || touch $(SIGNOFF_FAILED)

signoff:
	@test -z "$(SIGNOFF_UNKNOWN)" || { echo "signoff: $(SIGNOFF_UNKNOWN) is not one of $(SIGNOFF_CONFIGS)"; exit 1; }
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) revb
	$(MAKE) lp
	$(MAKE) -j 3 $(addprefix grade_build_,$(BUILT_GRADES))
	$(MAKE) layout_digest_check || touch $(SIGNOFF_FAILED)
	$(MAKE) -j $(SIGNOFF_PARALLEL) $(addprefix signoff_config_,$(SIGNOFF_LIST)) $(addprefix grade_checks_,$(SIGNOFF_GRADES))
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: a sign-off run, an own check or the released digests failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Own checks, Vt pool and CI
# ----------------------------------------------------------------------------
include scripts/own_checks.mk
include scripts/footprint.mk
include scripts/layout_digest.mk
include scripts/fence_trials.mk
include scripts/worst_paths.mk
include scripts/vt.mk
include $(sort $(wildcard eco/*.mk))
include flow/views.mk
include flow/handoff.mk
include scripts/arc_compare.mk
include scripts/access_check.mk
include scripts/post_reset.mk
include tools/mutant_proofs.mk
include ci.mk
