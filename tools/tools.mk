# ============================================================================
# tools.mk : command lines of the installed tools
# ============================================================================
# The Makefile calls the tools only through the variables below.

SYNTH_TOOL    ?= gatesyn
LAYOUT_TOOL   ?= laypnr
SIM_TOOL      ?= poppy
EQUIV_TOOL    ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# tools/synth.tcl reads its inputs from the environment that the Makefile
# exports. The elaborated design with its modules kept names the synchronizer
# instances for the scan flow.
SYNTH_EFFORT  ?= 2
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_RUN      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_HIER_RUN = $(SYNTH_TOOL) elab --top $(DESIGN_TOP) --keep-hier -G LANES=$(LANES) \
                 $(foreach lib,$(SYNTH_CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) -o $(1) $(RTL_FILES)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# Each stage is one Tcl script in OpenROAD's commands.
LAYOUT_RUN     = $(LAYOUT_TOOL) -exit

# A metal-only ECO may add no cell, so detailed_route cures the antennas of
# the nets that it routes again with metal alone.
METAL_ROUTE_OPTIONS = -bridge_antennas

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM_RUN        = $(SIM_TOOL) sim
EQUIV_RUN      = $(EQUIV_TOOL) --config

# Gate-level runs of the own checks, in four states from X with the
# cells' timing off: $(1) top, $(2) include folder, $(3) file of sources.
# Plusargs follow the call.
GATE_SIM_RUN   = $(SIM_TOOL) sim -nospecify --threads $(THREADS) --seed 1 --top $(1) -I $(2) -f $(3)

TOOL_VERSIONS  = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# ----------------------------------------------------------------------------
# Equivalence of the layout netlist
# ----------------------------------------------------------------------------
# gatesyn writes its inner stages beside the netlist, and eqcheck takes them
# as hints. The reference is the RTL as flat word-level cells, without the
# scan outputs that only the stitched netlist drives. The job is
# tools/equivalence.yaml with its blanks filled in.
export SYNTH_STAGES = $(RESULTS_DIR)/1_synth_stages

comma          := ,
empty          :=
space          := $(empty) $(empty)

EQUIV_BUDGET_S ?= 900
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) -G LANES=$(LANES) \
                  $(foreach lib,$(LAYOUT_LIBS),--lib $(lib)) \
                  $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
                  --findings $(1).findings -o $(1) $(RTL_FILES)
EQUIV_JOB       = sed -e 's|@TOP@|$(DESIGN_TOP)|' \
                      -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(LAYOUT_LIBS)))|' \
                      -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET_S@|$(EQUIV_BUDGET_S)|' \
                      tools/equivalence.yaml > $(1)

# eqcheck exits 0 only on a proof, 1 on a difference and 2 without an answer.
# It refuses paths through links, so it starts in the physical folder.
EQUIV_PROVE     = cd -P $(1) && $(EQUIV_RUN) job.yaml
