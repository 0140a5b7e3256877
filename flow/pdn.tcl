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

# ----------------------------------------------------------------------------
# Rail ends at the macro halos
# ----------------------------------------------------------------------------
# pdngen leaves out every core strap that touches a macro's halo. Where the
# halo edge falls between the two straps of a pair, the rows beside it keep a
# strap of one net near their end, while the other net's nearest strap is a
# pitch inside, so its rails hang from one side only. Each such row end gets
# a strap of the missing net, and the grid is built again.
proc vertical_straps {net_name layer_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name || [$box getDX] > [$box getDY]} {
                continue
            }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    return $straps
}

# Nearest strap to one end of a row, among those that cross the row
proc nearest_strap {straps end row_box} {
    set best {}
    foreach strap $straps {
        lassign $strap centre bottom top
        if {$centre < [$row_box xMin] || $centre > [$row_box xMax]} {
            continue
        }
        if {$bottom >= [$row_box yMax] || $top <= [$row_box yMin]} {
            continue
        }
        if {$best eq "" || abs($centre - $end) < abs($best - $end)} {
            set best $centre
        }
    }
    return $best
}

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set m5_pitch  [expr {round($pdn_m5_pitch * $dbu)}]
set m5_step   [expr {round(($pdn_m5_width + $pdn_m5_spacing) * $dbu)}]
set m5_straps [dict create VDD [vertical_straps VDD M5] VSS [vertical_straps VSS M5]]

# pdngen drops an added strap at the pair spacing from a strap of the other
# net, so the new strap goes two pair steps in from the kept one.
set added {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach {end inward} [list [$box xMin] 1 [$box xMax] -1] {
        set vdd [nearest_strap [dict get $m5_straps VDD] $end $box]
        set vss [nearest_strap [dict get $m5_straps VSS] $end $box]
        if {$vdd eq "" && $vss eq ""} {
            continue
        }
        if {$vss eq "" || ($vdd ne "" && abs($vss - $end) - abs($vdd - $end) > $m5_pitch / 2)} {
            set strap [list VSS [expr {$vdd + 2 * $inward * $m5_step}]]
        } elseif {$vdd eq "" || abs($vdd - $end) - abs($vss - $end) > $m5_pitch / 2} {
            set strap [list VDD [expr {$vss + 2 * $inward * $m5_step}]]
        } else {
            continue
        }
        if {[lsearch -exact $added $strap] < 0} {
            lappend added $strap
            puts "pdn: [lindex $strap 0] strap at x [expr {[lindex $strap 1] / double($dbu)}] for the end of [$row getName] at [expr {$end / double($dbu)}]"
        }
    }
}

if {[llength $added] > 0} {
    pdngen -ripup
    foreach strap $added {
        lassign $strap net_name centre
        add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -pitch $pdn_m5_pitch \
            -offset [expr {$centre / double($dbu)}] -number_of_straps 1 -nets $net_name
    }
    pdngen

    foreach strap $added {
        lassign $strap net_name centre
        if {[lsearch -exact -index 0 [vertical_straps $net_name M5] $centre] < 0} {
            error "pdn: pdngen left out the $net_name strap at x [expr {$centre / double($dbu)}]"
        }
    }
}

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
