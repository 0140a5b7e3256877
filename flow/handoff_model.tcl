# ============================================================================
# handoff_model.tcl : Liberty timing model of the block at one corner
# ============================================================================
# Each corner gets a tool run of its own with only its libraries loaded. With
# several corners loaded the fast model takes the slow clock-to-output. The
# routed DEF, not the netlist, gives the model its supply pins.

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# HANDOFF_SDC is the mode's constraints without set_driving_cell. A driving
# cell on the clock ports would count into every arc of the model, and the
# top gives its own drivers.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_TOP) \
    $::env(HANDOFF_MODEL)
