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

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM_RUN        = $(SIM_TOOL) sim
EQUIV_RUN      = $(EQUIV_TOOL) --config

TOOL_VERSIONS  = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
