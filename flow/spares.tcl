# ============================================================================
# spares.tcl : taps and fixed spare cell groups
# ============================================================================

source flow/common.tcl

read_stage $results_dir/3_pdn.odb
source $results_dir/2_floorplan_plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The taps go first, so that the spare groups are placed around them.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo
global_connect

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# Each region is split into equal cells no wider or taller than its pitch,
# and a group aims at the middle of each.
set targets {}
foreach {region pitch} $spare_pitches {
    lassign [dict get $plan_regions $region] x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch - 1e-6)))}]
    set rows    [expr {max(1, int(ceil(($y1 - $y0) / $pitch - 1e-6)))}]
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
            lappend targets [list [format "spare_%s_%02d" $region $index] $region $x $y]
            incr index
        }
    }
}

# One group in the middle of each channel between the two banks of a pair
set band_region [dict get $plan_regions macro_band]
set channels {}
foreach pair $fp_bank_pairs {
    set boxes {}
    foreach bank {u_bank0 u_bank1} {
        set found [find_instances $fp_regfile_master $pair.$bank]
        if {[llength $found] != 1} {
            error "spares: [llength $found] instances of $fp_regfile_master under $pair.$bank"
        }
        lappend boxes [[lindex $found 0] getBBox]
    }
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] west east
    set gap_x0 [expr {[$west xMax] / double($dbu)}]
    set gap_x1 [expr {[$east xMin] / double($dbu)}]
    if {$gap_x1 - $gap_x0 < $fp_channel_min} {
        error "spares: channel of $pair is [expr {$gap_x1 - $gap_x0}] um wide"
    }
    set y0 [expr {max([$west yMin], [$east yMin]) / double($dbu)}]
    set y1 [expr {min([$west yMax], [$east yMax]) / double($dbu)}]
    lappend targets [list [format "spare_macro_band_%02d" [llength $channels]] macro_band \
        [expr {($gap_x0 + $gap_x1) / 2}] [expr {($y0 + $y1) / 2}]]
    lappend channels $pair
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Placed cells and hard blockages, in database units, as obstacles
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        set halo [expr {[[$inst getMaster] isBlock] ? round($fp_macro_halo * $dbu) : 0}]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {x0 y0 x1 y1} {
    global obstacles
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# Rows by their lower edge; a row may be cut into pieces by macros.
set row_pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set row_levels [lsort -integer [dict keys $row_pieces]]
set row_height [expr {round($fp_row_height * $dbu)}]

proc row_piece {y x0 x1} {
    global row_pieces
    if {![dict exists $row_pieces $y]} {
        return ""
    }
    foreach piece [dict get $row_pieces $y] {
        lassign $piece px0 px1
        if {$x0 >= $px0 && $x1 <= $px1} {
            return $piece
        }
    }
    return ""
}

# The group takes two rows of cells, each centred on the same x. Places are
# tried by distance from the target and must lie inside the group's region.
set spare_widths {}
foreach line $spare_group_rows {
    set width 0
    foreach {kind master} $line {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    lappend spare_widths $width
}

proc find_place {target_x target_y region_box} {
    global row_levels row_height spare_widths dbu
    lassign $region_box rx0 ry0 rx1 ry1
    set width [tcl::mathfunc::max {*}$spare_widths]
    set candidates {}
    foreach y $row_levels {
        set y1 [expr {$y + 2 * $row_height}]
        if {$y < $ry0 || $y1 > $ry1} {
            continue
        }
        foreach piece_data [dict get $::row_pieces $y] {
            lassign $piece_data px0 px1 step
            set first [expr {max($px0, $rx0)}]
            set last  [expr {min($px1, $rx1) - $width}]
            for {set x [expr {$px0 + int(ceil(double($first - $px0) / $step)) * $step}]} {$x <= $last} {incr x $step} {
                set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height - $target_y)}]
                lappend candidates [list $distance $x $y]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        if {[row_piece $y $x [expr {$x + $width}]] eq ""} {
            continue
        }
        if {[row_piece [expr {$y + $row_height}] $x [expr {$x + $width}]] eq ""} {
            continue
        }
        if {[is_free $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]} {
            return [list $x $y]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Every input is tied, the flop's clock, scan enable and scan input too, and
# every output is left open. The cells are fixed and kept from repair, so the
# placer, the tree and repair work around them.
set placed_groups 0
set placed_cells  0
set report [open $reports_dir/3_spares.rpt w]
puts $report [format "%-24s %-11s %9s %9s %s" group region x y cells]
set listing [open $results_dir/3_spares.txt w]
puts $listing "# spare cells placed by flow/spares.tcl: instance master x y orient"

foreach target $targets {
    lassign $target group region target_x target_y
    set region_box [lmap value [dict get $plan_regions $region] {expr {round($value * $dbu)}}]
    set place [find_place [expr {round($target_x * $dbu)}] [expr {round($target_y * $dbu)}] $region_box]
    if {$place eq ""} {
        error "spares: no free place for $group in $region near ($target_x, $target_y)"
    }
    lassign $place group_x group_y

    set tie_nets [dict create]
    foreach level {one zero} {
        set net [odb::dbNet_create $block ${group}_$level]
        $net setSigType SIGNAL
        dict set tie_nets $level $net
    }

    set line_index 0
    set count 0
    foreach line $spare_group_rows {
        set row_y [expr {$group_y + $line_index * $row_height}]
        set piece [row_piece $row_y $group_x [expr {$group_x + [lindex $spare_widths $line_index]}]]
        set orient [lindex $piece 3]
        set x $group_x
        foreach {kind master_name} $line {
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${group}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            lappend obstacles [list $x $row_y [expr {$x + [$master getWidth]}] [expr {$row_y + $row_height}]]
            incr x [$master getWidth]
            incr count

            # Tie cells drive, every other input takes a tie
            foreach mterm [$master getMTerms] {
                if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] >= 0} {
                    continue
                }
                set pin_name [$mterm getName]
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {$kind eq "tiehi"} {
                        [$inst findITerm $pin_name] connect [dict get $tie_nets one]
                    } elseif {$kind eq "tielo"} {
                        [$inst findITerm $pin_name] connect [dict get $tie_nets zero]
                    }
                    continue
                }
                set level [expr {[lsearch -exact $spare_tied_high [regsub {_\d+$} $kind ""]] >= 0 ? "one" : "zero"}]
                [$inst findITerm $pin_name] connect [dict get $tie_nets $level]
            }
            $inst setDoNotTouch 1
            puts $listing [format "%s %s %.3f %.3f %s" [$inst getName] $master_name \
                [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {$row_y / double($dbu)}] $orient]
        }
        incr line_index
    }
    dict for {level net} $tie_nets {
        $net setDoNotTouch 1
    }
    incr placed_groups
    incr placed_cells $count
    puts $report [format "%-24s %-11s %9.3f %9.3f %d" $group $region \
        [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}] $count]
}
global_connect
puts $report "groups $placed_groups cells $placed_cells"
close $report
close $listing
puts "spares: $placed_groups groups, $placed_cells cells"

check_supply_pins
write_stage 3_spares
