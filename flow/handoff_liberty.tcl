# ============================================================================
# handoff_liberty.tcl : timing models read back, with their pins
# ============================================================================
# Runs in OpenSTA. HANDOFF_MODELS names the Liberty files; each model's
# library and pin bits with their directions go to HANDOFF_PINS.

set listing [open $::env(HANDOFF_PINS) w]
set known {}
foreach model $::env(HANDOFF_MODELS) {
    read_liberty $model
    set library ""
    foreach candidate [get_libs *] {
        if {[get_name $candidate] ni $known} {
            set library [get_name $candidate]
        }
    }
    if {$library eq ""} {
        error "handoff: $model adds no library"
    }
    lappend known $library
    puts $listing "model $model library $library"
    set cell [get_lib_cells $library/$::env(DESIGN_TOP)]
    foreach pin [get_lib_pins -of_objects $cell] {
        if {![$pin is_bus]} {
            puts $listing "pin [get_full_name $pin] [get_property $pin direction]"
        }
    }
}
close $listing
