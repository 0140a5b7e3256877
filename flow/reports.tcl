# ============================================================================
# reports.tcl : timing, Vt mix and region density reports
# ============================================================================

# ----------------------------------------------------------------------------
# Timing by clock
# ----------------------------------------------------------------------------
proc report_clock_slack {file} {
    set out [open $file w]
    puts $out [format "%-10s %-6s %10s %12s %10s" clock check "WNS (ps)" "TNS (ps)" failing]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach {check delay} {setup max hold min} {
            set worst [find_timing_paths -path_delay $delay -path_group $name -group_path_count 1]
            if {[llength $worst] == 0} {
                puts $out [format "%-10s %-6s %10s %12s %10s" $name $check "none" "-" "-"]
                continue
            }
            set wns [get_property [lindex $worst 0] slack]
            set tns 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -path_group $name \
                              -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
                set tns [expr {$tns + [get_property $path slack]}]
                incr failing
            }
            puts $out [format "%-10s %-6s %10.1f %12.1f %10d" $name $check $wns $tns $failing]
        }
    }
    puts $out [format "%-10s %-6s %10.1f %12.1f" all setup [worst_slack -max] [total_negative_slack -max]]
    puts $out [format "%-10s %-6s %10.1f %12.1f" all hold  [worst_slack -min] [total_negative_slack -min]]
    close $out
}

proc report_worst_paths {file count} {
    close [open $file w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        report_checks -path_delay max -path_group $name -group_path_count $count -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 1 >> $file
        report_checks -path_delay min -path_group $name -group_path_count 5 -endpoint_path_count 1 \
            -digits 1 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# ----------------------------------------------------------------------------
# Vt mix by cell count
# ----------------------------------------------------------------------------
# Taps are physical cells without a Vt choice and are left out.
proc report_vt_mix {file} {
    global tap_master
    set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_master} {
            continue
        }
        switch -glob [$master getName] {
            *_ASAP7_75t_L  { dict incr counts LVT }
            *_ASAP7_75t_R  { dict incr counts RVT }
            *_ASAP7_75t_SL { dict incr counts SLVT }
            default        { dict incr counts other }
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set out [open $file w]
    puts $out [format "%-6s %8s %8s" Vt cells share]
    dict for {flavour count} $counts {
        puts $out [format "%-6s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / max(1, $total)}]]
    }
    puts $out [format "%-6s %8d" total $total]
    close $out
}

# ----------------------------------------------------------------------------
# Density by floorplan region
# ----------------------------------------------------------------------------
# Density is the area of the cells whose centre lies in a region over the
# region's area less the macros and hard blockages in it.
proc box_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

proc report_region_density {file regions} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set out [open $file w]
    puts $out [format "%-12s %10s %10s %8s" region "free um2" "cells um2" density]
    foreach {name box} $regions {
        set region [lmap value $box {expr {round($value * $dbu)}}]
        lassign $region x0 y0 x1 y1
        set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
        foreach obstacle $blocked {
            set free [expr {$free - [box_overlap $region $obstacle]}]
        }
        set used 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set used [expr {$used + double([$box getDX]) * [$box getDY]}]
            }
        }
        set scale [expr {double($dbu) * $dbu}]
        puts $out [format "%-12s %10.1f %10.1f %7.1f%%" $name [expr {$free / $scale}] \
            [expr {$used / $scale}] [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
    }
    close $out
}
