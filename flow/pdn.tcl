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
# M7 to M8 cuts on M8 tabs
# ----------------------------------------------------------------------------
# The DRC deck passes a V7 cut only where one of its vertical edges lies on a
# vertical edge of M8, which a horizontal strap has only at its ends. Each
# M7 to M8 array is therefore redrawn as short M8 tabs off the strap's free
# edge, with a column of cuts along each side of every tab. Where no tab fits
# (no free edge, or M7 ending at the strap), the generated array stays.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set layer_m7 [$tech findLayer M7]
set layer_v7 [$tech findLayer V7]
set layer_m8 [$tech findLayer M8]

set tab_width   [expr {round($pdn_m8_tab_width * $dbu)}]
set tab_height  [expr {round($pdn_m8_tab_height * $dbu)}]
set tab_pitch   [expr {round(($pdn_m8_tab_width + $pdn_m8_tab_space) * $dbu)}]
set tab_margin  [expr {round($pdn_m8_tab_margin * $dbu)}]
set tab_overlap [expr {round($pdn_m8_tab_overlap * $dbu)}]
set wide_space  [expr {round($pdn_m8_wide_space * $dbu)}]
set cut_size    [$layer_v7 getWidth]
set cut_pitch   [expr {round($pdn_cut_pitch_m7_m8 * $dbu)}]

# Tab vias, one opening down from a strap and one opening up
set tab_vias {}
foreach side {down up} {
    set via [odb::dbVia_create $block v7_m8_tab_$side]
    odb::dbBox_create $via $layer_m7 0 0 $tab_width $tab_height
    if {$side eq "down"} {
        odb::dbBox_create $via $layer_m8 0 0 $tab_width [expr {$tab_height + $tab_overlap}]
    } else {
        odb::dbBox_create $via $layer_m8 0 -$tab_overlap $tab_width $tab_height
    }
    foreach x [list 0 [expr {$tab_width - $cut_size}]] {
        for {set row 0} {$row + $cut_size <= $tab_height} {incr row $cut_pitch} {
            set y [expr {$side eq "down" ? $row : $tab_height - $cut_size - $row}]
            odb::dbBox_create $via $layer_v7 $x $y [expr {$x + $cut_size}] [expr {$y + $cut_size}]
        }
    }
    dict set tab_vias $side $via
}

# Straps of every supply net by layer
set m8_straps {}
set m7_straps [dict create VDD {} VSS {}]
set m8_by_net [dict create VDD {} VSS {}]
set arrays {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M7" && [[$via getTopLayer] getName] eq "M8"} {
                    lappend arrays [list $net_name $swire $sbox]
                }
                continue
            }
            set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            switch [[$sbox getTechLayer] getName] {
                M7 { dict lappend m7_straps $net_name $rect }
                M8 { lappend m8_straps $rect; dict lappend m8_by_net $net_name $rect }
            }
        }
    }
}

proc strap_at {rects x y} {
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $rect
        }
    }
    return {}
}

proc overlaps_any {rects x0 y0 x1 y1} {
    foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} {
            return 1
        }
    }
    return 0
}

set redrawn 0
set kept    0
foreach array $arrays {
    lassign $array net_name swire sbox
    lassign [$sbox getViaXY] x y
    lassign [strap_at [dict get $m7_straps $net_name] $x $y] m7_x0 m7_y0 m7_x1 m7_y1
    lassign [strap_at [dict get $m8_by_net $net_name] $x $y] m8_x0 m8_y0 m8_x1 m8_y1
    set x0 [expr {$m7_x0 + $tab_margin}]
    set x1 [expr {$m7_x1 - $tab_margin}]

    # The gap beyond the tab must keep the spacing of wide M8 to every strap.
    set side ""
    if {$m7_y0 <= $m8_y0 - $tab_height &&
        ![overlaps_any $m8_straps $x0 [expr {$m8_y0 - $tab_height - $wide_space}] $x1 $m8_y0]} {
        set side down
        set tab_y [expr {$m8_y0 - $tab_height}]
    } elseif {$m7_y1 >= $m8_y1 + $tab_height &&
        ![overlaps_any $m8_straps $x0 $m8_y1 $x1 [expr {$m8_y1 + $tab_height + $wide_space}]]} {
        set side up
        set tab_y $m8_y1
    }
    if {$side eq "" || $x1 - $x0 < $tab_width} {
        incr kept
        continue
    }

    odb::dbSBox_destroy $sbox
    for {set tab_x $x0} {$tab_x + $tab_width <= $x1} {incr tab_x $tab_pitch} {
        odb::dbSBox_create $swire [dict get $tab_vias $side] $tab_x $tab_y STRIPE
    }
    incr redrawn
}
puts "M7 to M8 arrays: $redrawn on tabs, $kept generated"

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
