# ============================================================================
# handoff_extract.tcl : parasitics of the routed block for the hand-off
# ============================================================================

source flow/settings.tcl

set_thread_count $::env(THREADS)

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "handoff: $::env(HANDOFF_DEF) has no routed nets"
}

# ----------------------------------------------------------------------------
# Resistances and extraction
# ----------------------------------------------------------------------------
# As in the final stage, the platform gives the layer and via resistances and
# the settings give M8 and M9, which the platform leaves out. Without them the
# tool guesses the resistances, and without the libraries loaded its result
# differs from the final stage's as well.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance $rc_m8_resistance
set_layer_rc -layer M9 -resistance $rc_m9_resistance

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$final_rc_rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff: $routed routed nets, parasitics in $::env(HANDOFF_SPEF)"
