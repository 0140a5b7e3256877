# ============================================================================
# extract.tcl : parasitics of a routed layout
# ============================================================================
# Run in OpenROAD on EXTRACT_DEF, writes EXTRACT_SPEF. The final stage and the
# hand-off both extract here, so the project has one extraction.

source flow/settings.tcl

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "extraction: $::env(EXTRACT_DEF) has no routed nets"
}

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance, and the extractor then
# takes every via as a short. The platform's RC file gives V1 to V8 per cut
# in kilohms. It stops at V8, so V9 takes V8's value.
set cut_ohms {V0 0.0}
set listing [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $listing] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(V[0-9])\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        dict set cut_ohms $cut [expr {$kilohms * 1000.0}]
    }
}
close $listing
foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $cut_ohms $cut]} {
        error "extraction: the platform's RC file gives no resistance for $cut"
    }
}
dict set cut_ohms V9 [dict get $cut_ohms V8]

dict for {cut ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$final_rc_rules
write_spef $::env(EXTRACT_SPEF)
puts "extraction: $routed routed nets, parasitics in $::env(EXTRACT_SPEF)"
