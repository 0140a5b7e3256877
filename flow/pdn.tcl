# ============================================================================
# pdn.tcl : power grid from the rails to the M8 and M9 supply pins
# ============================================================================

source flow/common.tcl

read_stage $results_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set key [string tolower $layer]
    add_pdn_stripe -grid core -layer $layer -width [set pdn_${key}_width] \
        -spacing [set pdn_${key}_spacing] -pitch [set pdn_${key}_pitch] -offset [set pdn_${key}_offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $pdn_cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The macros draw most of the supply current. Dense M5 straps cross their M4
# supply pins, and their own M6 and M7 meshes carry the current up to the M8
# straps right above them, not sideways to the core grid.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [list $fp_regfile_master $fp_phasor_master] -halo $pdn_macro_halo
foreach layer {M5 M6 M7} {
    set key [string tolower $layer]
    add_pdn_stripe -grid macros -layer $layer -width [set pdn_macro_${key}_width] \
        -spacing [set pdn_macro_${key}_spacing] -pitch [set pdn_macro_${key}_pitch] \
        -offset [set pdn_macro_${key}_offset]
}

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch $pdn_cut_pitch_m7_m8

pdngen

# The core fills the die, so pdngen also puts pin shapes where the rails and
# the M5 to M7 straps meet the die edge. The pin is made anew from its M8 and
# M9 shapes alone, so that only the top straps are supply pins.
foreach net_name {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net_name]
    set kept {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[lsearch -exact $pdn_pin_layers [$layer getName]] >= 0} {
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
}

check_supply_pins
check_supply_grid

write_stage 3_pdn
