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
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
    -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
    -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing \
    -pitch $pdn_m8_pitch -offset $pdn_m8_offset
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing \
    -pitch $pdn_m9_pitch -offset $pdn_m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run across, so the M8 straps are joined to the M5 straps by
# stacked vias. The default via arrays there and between M8 and M9 break the
# cut spacing of the kit, so their pitch is set.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $pdn_cut_pitch_m5_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# M5 straps cross the M4 supply pins of each macro and meet the core M6.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [list $fp_regfile_master $fp_phasor_master] -halo $pdn_macro_halo
add_pdn_stripe -grid macros -layer M5 -width $pdn_macro_m5_width -spacing $pdn_macro_m5_spacing \
    -pitch $pdn_macro_m5_pitch -offset $pdn_macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The core fills the die, so pdngen also puts pin shapes where the rails and
# M6 straps meet the die edge. The pin is made anew from its M8 and M9 shapes
# alone, so that only the top straps are supply pins.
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
