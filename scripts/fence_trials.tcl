# ============================================================================
# fence_trials.tcl : global placement with the tone and loops fenced
# ============================================================================

source flow/common.tcl

read_stage $results_dir/3_spares.odb
source $results_dir/2_floorplan_plan.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------
# Each fence is the tone-and-loops box of the plan, reaching west to a share
# of the die width. Cones add every unnamed cell whose loads are all members.
set trials {
    unguided       {}
    registers_060  {units {u_tone u_timing_loop u_pol_loop} cones 0 west 0.60}
    cones_060      {units {u_tone u_timing_loop u_pol_loop} cones 1 west 0.60}
    cones_045      {units {u_tone u_timing_loop u_pol_loop} cones 1 west 0.45}
    loops_planned  {units {u_timing_loop u_pol_loop}        cones 1 west 0.78}
}
set trial $::env(FENCE_TRIAL)
if {![dict exists $trials $trial]} {
    error "fence: no trial $trial, only [dict keys $trials]"
}
set gpl_seed $::env(FENCE_SEED)
set fence    [dict get $trials $trial]

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------
proc is_movable {inst} {
    return [expr {![[$inst getMaster] isBlock] && ![is_spare $inst]
                  && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}}]
}

proc in_units {name units} {
    foreach unit $units {
        if {[string first "$unit." $name] == 0} {
            return 1
        }
    }
    return 0
}

# A cell joins once every load of every output is a member. A net that
# reaches a port, or an output with no load, keeps its driver out.
proc loads_all_members {inst members} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {![dict exists $members [[$load getInst] getName]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

proc input_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                lappend drivers [$pin getInst]
            }
        }
    }
    return $drivers
}

set members [dict create]
if {$fence ne ""} {
    set units [dict get $fence units]
    foreach inst [$block getInsts] {
        if {[is_movable $inst] && [in_units [$inst getName] $units]} {
            dict set members [$inst getName] $inst
        }
    }
    set named [dict size $members]

    if {[dict get $fence cones]} {
        set pending [dict values $members]
        while {[llength $pending] > 0} {
            set next {}
            foreach inst $pending {
                foreach driver [input_drivers $inst] {
                    set name [$driver getName]
                    if {[dict exists $members $name] || [string first . $name] >= 0 || ![is_movable $driver]} {
                        continue
                    }
                    if {[loads_all_members $driver $members]} {
                        dict set members $name $driver
                        lappend next $driver
                    }
                }
            }
            set pending $next
        }
    }
}

# ----------------------------------------------------------------------------
# Fence
# ----------------------------------------------------------------------------
# The box is snapped inward to the site and row grid.
set lines [list [format "%-14s %s" trial $trial] [format "%-14s %d" seed $gpl_seed]]
if {$fence ne ""} {
    lassign [dict get $plan_regions tone_loops] box_x0 box_y0 box_x1 box_y1
    set core   [$block getCoreArea]
    set row    [lindex [$block getRows] 0]
    set site_w [[$row getSite] getWidth]
    set row_h  [[$row getSite] getHeight]
    set x0 [expr {round([dict get $fence west] * $plan_width * $dbu)}]
    set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site_w)) * $site_w}]
    set y0 [expr {max([$core yMin], round($box_y0 * $dbu))}]
    set y1 [expr {[$core yMin] + int(floor((round($box_y1 * $dbu) - [$core yMin]) / double($row_h))) * $row_h}]
    set x1 [expr {min([$core xMax], round($box_x1 * $dbu))}]

    set region [odb::dbRegion_create $block fence_$trial]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region fence_$trial]
    set area 0
    dict for {name inst} $members {
        $group addInst $inst
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }

    set area_um2 [expr {double($area) / $dbu / $dbu}]
    set box_um2  [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    lappend lines [format "%-14s %s" units [dict get $fence units]]
    lappend lines [format "%-14s %d" named $named]
    lappend lines [format "%-14s %d" members [dict size $members]]
    lappend lines [format "%-14s %.1f um2" "member area" $area_um2]
    lappend lines [format "%-14s %.3f %.3f %.3f %.3f um, %.1f um2" box [expr {double($x0) / $dbu}] \
        [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $box_um2]
    lappend lines [format "%-14s %.1f%%" "box fill" [expr {100.0 * $area_um2 / $box_um2}]]
} else {
    lappend lines [format "%-14s %d" members 0]
}
set report [open $reports_dir/4_gpl_fence.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The same control-region cap as the flow's own stage
set control_blockage [create_blockage -region [dict get $plan_regions control] \
    -max_density [expr {100.0 * $gpl_control_density / $gpl_density}]]

global_placement -timing_driven -density $gpl_density -random_seed $gpl_seed

odb::dbBlockage_destroy $control_blockage

write_stage 4_gpl
