# ============================================================================
# extract_rc.tcl : parasitics of a routed layout for the own checks
# ============================================================================
# Reads LAYOUT_LEFS, RC_DEF, RC_RULES, RC_SPEF and THREADS from the
# environment. ASAP7 has one set of extraction rules, so one SPEF serves
# every corner.

set_thread_count $::env(THREADS)

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(RC_DEF)

# A placed layout has no wires to extract, which must not pass as a
# layout without parasitics.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "extraction: $::env(RC_DEF) has no routed nets"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)
puts "extraction: $routed routed nets, parasitics in $::env(RC_SPEF)"
