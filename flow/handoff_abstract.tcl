# ============================================================================
# handoff_abstract.tcl : raw block abstract and netlist without physical cells
# ============================================================================

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The keep-out's routing blockages reach up to the Pad layer, which the block
# never draws on. They are removed first so that Pad gets no obstruction.
# The keep-out is cut out of every layer afterwards by flow/handoff_lef.py.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# ----------------------------------------------------------------------------
# Netlist without physical cells
# ----------------------------------------------------------------------------
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
if {[llength $physical] == 0} {
    error "handoff: no filler, tap or decap master in the LEFs"
}
write_verilog -remove_cells $physical $::env(HANDOFF_LOGIC_NETLIST)
puts "handoff: netlist written without [llength $physical] physical masters"
