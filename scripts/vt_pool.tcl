# ============================================================================
# vt_pool.tcl : RVT-capable cells per unit and a trial swap
# ============================================================================

source flow/common.tcl
source flow/reports.tcl

set units        $::env(VT_POOL_UNITS)
set report_file  $reports_dir/vt_pool.rpt
set swap_file    $reports_dir/vt_pool_swaps.txt

# The pool keeps the margin that setup repair keeps. RVT is taken as 30%
# slower than LVT at the slow corner until the retiming measures it.
set margin       $repair_setup_margin
set slowdown     0.30
set rvt_floor    30.0
set max_rounds   10

# A fault in the inputs stops the run with a non-zero exit, so that no
# partial table is taken for a result.
proc fail {message} {
    puts stderr "vt_pool: $message"
    exit 1
}

read_stage $::env(VT_POOL_DB)
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Vt of a master and its RVT twin
# ----------------------------------------------------------------------------
proc vt_of {master_name} {
    switch -glob $master_name {
        *_ASAP7_75t_SL { return SLVT }
        *_ASAP7_75t_L  { return LVT }
        *_ASAP7_75t_R  { return RVT }
        default        { return "" }
    }
}

proc rvt_twin {master_name} {
    global db
    regsub {_ASAP7_75t_(SL|L)$} $master_name {_ASAP7_75t_R} twin
    if {[$db findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
        return ""
    }
    return $twin
}

proc value_or {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

proc has_signal_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Cells with a Vt choice
# ----------------------------------------------------------------------------
# Macros have no Vt, and taps have no signal pin.
set cells       {}
set no_twin     {}
set unknown_vt  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![has_signal_pin $master]} {
        continue
    }
    set master_name [$master getName]
    set vt [vt_of $master_name]
    if {$vt eq ""} {
        lappend unknown_vt $master_name
        continue
    }
    set cell_vt($inst)     $vt
    set cell_master($inst) $master_name
    if {$vt ne "RVT"} {
        set twin [rvt_twin $master_name]
        if {$twin eq ""} {
            lappend no_twin $master_name
            continue
        }
        set cell_twin($inst) $twin
    }
    lappend cells $inst
}
if {[llength $unknown_vt] > 0} {
    fail "[llength $unknown_vt] cells of no known Vt, first [lindex $unknown_vt 0]"
}
if {[llength $no_twin] > 0} {
    set masters [lsort -unique $no_twin]
    fail "no RVT twin in the views for [llength $no_twin] cells of [llength $masters] masters, first [lindex $masters 0]"
}

# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------
# Registers, clock gates and macros keep their hierarchical names in the flat
# netlist, so they take the unit of the longest prefix that matches. Logic
# and repair buffers have flat names. Each takes the unit that a walk forward
# from its output reaches most often, every sink of a net weighing the same.
set unit_order [concat $units other]
set unit_match [lsort -decreasing $units]

proc unit_of_name {name} {
    global unit_match
    foreach unit $unit_match {
        if {[string first "$unit." $name] == 0 || [string first "$unit/" $name] == 0} {
            return $unit
        }
    }
    if {[string first "." $name] >= 0 || [string first "/" $name] >= 0} {
        return other
    }
    return ""
}

foreach inst [$block getInsts] {
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
        set anchor_unit($inst) $unit
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        set anchor_unit($inst) other
    }
}

set named [dict create]
foreach {inst unit} [array get anchor_unit] {
    dict incr named $unit
}
foreach unit $units {
    if {![dict exists $named $unit]} {
        fail "no cells under the unit prefix $unit"
    }
}

interp recursionlimit {} 100000

proc reach_weights {inst} {
    global reach anchor_unit
    if {[info exists reach($inst)]} {
        return $reach($inst)
    }
    set reach($inst) {}
    set weights [dict create]
    set sinks 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            incr sinks
            set target [$sink getInst]
            if {[info exists anchor_unit($target)]} {
                dict set weights $anchor_unit($target) [expr {[value_or $weights $anchor_unit($target) 0] + 1}]
            } else {
                dict for {unit weight} [reach_weights $target] {
                    dict set weights $unit [expr {[value_or $weights $unit 0] + $weight}]
                }
            }
        }
        foreach port [$net getBTerms] {
            incr sinks
            dict set weights other [expr {[value_or $weights other 0] + 1}]
        }
    }
    dict for {unit weight} $weights {
        dict set weights $unit [expr {double($weight) / $sinks}]
    }
    set reach($inst) $weights
    return $weights
}

foreach inst $cells {
    if {[info exists anchor_unit($inst)]} {
        set cell_unit($inst) $anchor_unit($inst)
        continue
    }
    set best other
    set best_weight 0.0
    dict for {unit weight} [reach_weights $inst] {
        if {$weight > $best_weight} {
            set best $unit
            set best_weight $weight
        }
    }
    set cell_unit($inst) $best
}

# ----------------------------------------------------------------------------
# Timing before the swap
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_slack $reports_dir/vt_pool_before.rpt

# Slack through a cell is the worst setup slack on its data pins. Its delay
# is the largest arc delay to an output. A cell that drives a clock is on a
# clock path.
proc cell_timing {inst} {
    set slack 1e30
    set delay 0.0
    set clock_cell 0
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        if {[llength [get_property $pin clocks]] > 0} {
            if {[get_property $pin direction] eq "output"} {
                set clock_cell 1
            }
            continue
        }
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "INF" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    foreach edge [get_timing_edges -of_objects [sta::db_inst_to_sta $inst]] {
        if {[get_property [get_property $edge to_pin] direction] ne "output"} {
            continue
        }
        set delay [expr {max($delay, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    }
    return [list $slack $delay $clock_cell]
}

proc swap_to {inst master_name} {
    replace_cell [sta::db_inst_to_sta $inst] [lindex [get_lib_cells */$master_name] 0]
}

proc endpoint_slacks {limit} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

set baseline_endpoints [endpoint_slacks $margin]

# ----------------------------------------------------------------------------
# Estimate from each cell alone
# ----------------------------------------------------------------------------
# A cell that is not RVT joins the estimate when its slack covers the margin
# and the slowdown of its own delay. Cells on a clock path stay out of the
# pool, because a slower cell there moves the skew, which the placed design
# cannot show.
set estimate  {}
set swappable {}
foreach inst $cells {
    if {$cell_vt($inst) eq "RVT"} {
        continue
    }
    lassign [cell_timing $inst] slack delay clock_cell
    set cell_slack($inst) $slack
    set cell_delay($inst) $delay
    if {$clock_cell} {
        set on_clock_path($inst) 1
        continue
    }
    lappend swappable $inst
    if {$slack - $slowdown * $delay >= $margin} {
        set in_estimate($inst) 1
        lappend estimate $inst
    }
}

foreach inst $estimate {
    swap_to $inst $cell_twin($inst)
}
estimate_parasitics -placement
report_clock_slack $reports_dir/vt_pool_estimate.rpt

# ----------------------------------------------------------------------------
# Swap of every cell off the clock paths
# ----------------------------------------------------------------------------
# A cell that keeps the margin with every other cell in RVT keeps it with
# any subset, since a swap only slows a path. These cells stay swapped.
foreach inst $swappable {
    if {![info exists in_estimate($inst)]} {
        swap_to $inst $cell_twin($inst)
    }
}
estimate_parasitics -placement
report_clock_slack $reports_dir/vt_pool_all.rpt
report_worst_paths $reports_dir/vt_pool_all_paths.rpt $timing_path_count

# Stages that fail with every cell in RVT, by the unit of their endpoint
set rvt_ends  [dict create]
set rvt_worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set endpoint_cells [get_cells -quiet -of_objects [get_property $path endpoint]]
    set unit other
    if {[llength $endpoint_cells] == 1} {
        set endpoint_inst [sta::sta_to_db_inst $endpoint_cells]
        if {[info exists anchor_unit($endpoint_inst)]} {
            set unit $anchor_unit($endpoint_inst)
        }
    }
    set slack [get_property $path slack]
    dict incr rvt_ends $unit
    dict set rvt_worst $unit [expr {min($slack, [value_or $rvt_worst $unit 0.0])}]
}

set remaining {}
foreach inst $swappable {
    lassign [cell_timing $inst] slack delay
    set cell_delay_rvt($inst) $delay
    if {$slack >= $margin} {
        set swapped($inst) 1
    } else {
        lappend remaining [list $cell_slack($inst) $inst]
    }
}
set kept_all [array size swapped]

# Slowdown of each Vt in place, the median ratio of a cell's delay in RVT to
# its delay before
foreach vt {LVT SLVT} {
    set ratios {}
    foreach inst $swappable {
        if {$cell_vt($inst) eq $vt && $cell_delay($inst) > 0} {
            lappend ratios [expr {$cell_delay_rvt($inst) / $cell_delay($inst)}]
        }
    }
    set ratios [lsort -real $ratios]
    set median_ratio($vt) [expr {[llength $ratios] ? [lindex $ratios [expr {[llength $ratios] / 2}]] : 0.0}]
}
foreach item $remaining {
    swap_to [lindex $item 1] $cell_master([lindex $item 1])
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cell by cell swap of the rest
# ----------------------------------------------------------------------------
# The rest are tried one at a time, most slack first, each retimed at once
# and reverted when a path through it falls below the margin.
set tried 0
foreach item [lsort -real -decreasing -index 0 $remaining] {
    set inst [lindex $item 1]
    set added [expr {$cell_delay_rvt($inst) - $cell_delay($inst)}]
    if {[lindex [cell_timing $inst] 0] - $added < $margin} {
        continue
    }
    incr tried
    swap_to $inst $cell_twin($inst)
    if {[lindex [cell_timing $inst] 0] < $margin} {
        swap_to $inst $cell_master($inst)
    } else {
        set swapped($inst) 1
    }
}
set kept_single [expr {[array size swapped] - $kept_all}]
puts "vt_pool: $kept_all cells kept from the full swap, $kept_single of $tried kept one at a time"

# ----------------------------------------------------------------------------
# Check of the pool
# ----------------------------------------------------------------------------
# A swap also changes the load on the cell's drivers and the slew at the
# cells it drives, which can slow a path that does not pass through it.
# An endpoint fails when it falls below the margin, or, where it was below
# the margin already, when it loses more than half a picosecond. Each round
# reverts the swapped cells on every failing path, largest added delay
# first, until their added delay covers the loss.
estimate_parasitics -placement
set tolerance 0.5

proc failing_paths {} {
    global margin tolerance baseline_endpoints
    set failing {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set allowed  [expr {min($margin, [value_or $baseline_endpoints $endpoint $margin]) - $tolerance}]
        set slack    [get_property $path slack]
        if {$slack < $allowed} {
            lappend failing [list [expr {$allowed - $slack}] $path]
        }
    }
    return [lsort -real -decreasing -index 0 $failing]
}

set failing [failing_paths]
set rounds  0
while {[llength $failing] > 0 && $rounds < $max_rounds} {
    incr rounds
    set reverted 0
    foreach item $failing {
        lassign $item loss path
        set on_path    {}
        set neighbours {}
        foreach point [get_property $path points] {
            set pin  [get_property $point pin]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[info exists swapped($inst)]} {
                lappend on_path [list [expr {$cell_delay_rvt($inst) - $cell_delay($inst)}] $inst]
            }
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
                lappend neighbours [sta::sta_to_db_inst [get_cells -of_objects $load]]
            }
            foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
                foreach net [get_nets -quiet -of_objects $input] {
                    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                        lappend neighbours [sta::sta_to_db_inst [get_cells -of_objects $driver]]
                    }
                }
            }
        }
        set recovered 0.0
        foreach entry [lsort -real -decreasing -index 0 [lsort -unique $on_path]] {
            if {$recovered >= $loss} {
                break
            }
            lassign $entry added inst
            if {[info exists swapped($inst)]} {
                swap_to $inst $cell_master($inst)
                unset swapped($inst)
                incr reverted
            }
            set recovered [expr {$recovered + $added}]
        }

        # Where the swapped cells on the path cannot cover the loss, the
        # swapped loads of its nets and the swapped drivers of its side
        # inputs go back too, since a slower side input also slows the
        # output slew of a cell on the path.
        if {$recovered < $loss} {
            foreach inst [lsort -unique $neighbours] {
                if {[info exists swapped($inst)]} {
                    swap_to $inst $cell_master($inst)
                    unset swapped($inst)
                    incr reverted
                }
            }
        }
    }
    puts "vt_pool: check round $rounds, [llength $failing] failing endpoints, $reverted cells reverted"
    if {$reverted == 0} {
        break
    }
    estimate_parasitics -placement
    set failing [failing_paths]
}
report_clock_slack $reports_dir/vt_pool_after.rpt

# ----------------------------------------------------------------------------
# Counts by unit
# ----------------------------------------------------------------------------
# A cell left out is on a clock path, short of slack on its own, or lost
# its place in the retimed swap of its neighbours.
foreach unit $unit_order {
    foreach key {cells LVT RVT SLVT estimate pool clock alone joint} {
        set count($unit,$key) 0
    }
    set worst($unit) 1e30
}
foreach inst $cells {
    set unit $cell_unit($inst)
    incr count($unit,cells)
    incr count($unit,$cell_vt($inst))
    if {$cell_vt($inst) eq "RVT" || [info exists in_estimate($inst)]} {
        incr count($unit,estimate)
    }
    if {$cell_vt($inst) eq "RVT" || [info exists swapped($inst)]} {
        incr count($unit,pool)
        continue
    }
    if {[info exists on_clock_path($inst)]} {
        incr count($unit,clock)
    } elseif {[info exists in_estimate($inst)]} {
        incr count($unit,joint)
    } else {
        incr count($unit,alone)
    }
    set worst($unit) [expr {min($worst($unit), $cell_slack($inst))}]
}

# Vt shares of the whole design after the trial swap
set total [llength $cells]
set after_rvt 0
set after_slvt 0
foreach inst $cells {
    if {$cell_vt($inst) eq "RVT" || [info exists swapped($inst)]} {
        incr after_rvt
    } elseif {$cell_vt($inst) eq "SLVT"} {
        incr after_slvt
    }
}

set out [open $swap_file w]
puts $out "# vt_pool.tcl: cells that the trial swap took to RVT, generated"
foreach inst $cells {
    if {[info exists swapped($inst)]} {
        puts $out "[$inst getName] $cell_master($inst) $cell_twin($inst)"
    }
}
close $out

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc share {part whole} {
    return [format "%.1f%%" [expr {100.0 * $part / max(1, $whole)}]]
}

proc file_text {path} {
    set channel [open $path]
    set text [read -nonewline $channel]
    close $channel
    return $text
}

set out [open $report_file w]
puts $out "RVT-capable pool of [file tail $::env(VT_POOL_DB)] at the slow corner, placement parasitics"
puts $out "margin $margin ps, estimated RVT slowdown [expr {round(100 * $slowdown)}]% of a cell's own delay"
puts $out "Logic cells count with the unit whose registers their fan-out reaches most."
puts $out ""
set line [format "%-20s %7s %7s %7s %7s %9s %7s %7s" unit cells LVT RVT SLVT estimate pool "pool share"]
puts $out $line
puts $out [string repeat - [string length $line]]
set sums [dict create]
foreach unit $unit_order {
    if {$count($unit,cells) == 0} {
        continue
    }
    puts $out [format "%-20s %7d %7d %7d %7d %9d %7d %7s" $unit $count($unit,cells) $count($unit,LVT) \
                   $count($unit,RVT) $count($unit,SLVT) $count($unit,estimate) $count($unit,pool) \
                   [share $count($unit,pool) $count($unit,cells)]]
    foreach key {cells LVT RVT SLVT estimate pool} {
        dict incr sums $key $count($unit,$key)
    }
}
puts $out [string repeat - [string length $line]]
puts $out [format "%-20s %7d %7d %7d %7d %9d %7d %7s" total [dict get $sums cells] [dict get $sums LVT] \
               [dict get $sums RVT] [dict get $sums SLVT] [dict get $sums estimate] [dict get $sums pool] \
               [share [dict get $sums pool] [dict get $sums cells]]]
puts $out ""

puts $out "Cells left out of the pool by cause, the worst slack through them before the swap, and the"
puts $out "endpoints that fail with every cell off the clock paths in RVT"
set line [format "%-20s %7s %7s %7s %12s %12s %12s" unit clock alone joint "before (ps)" "RVT failing" "RVT WNS (ps)"]
puts $out $line
puts $out [string repeat - [string length $line]]
foreach unit $unit_order {
    if {$count($unit,cells) == 0} {
        continue
    }
    set before [expr {$worst($unit) < 1e29 ? [format %.1f $worst($unit)] : "-"}]
    set rvt_wns [expr {[dict exists $rvt_worst $unit] ? [format %.1f [dict get $rvt_worst $unit]] : "-"}]
    puts $out [format "%-20s %7d %7d %7d %12s %12d %12s" $unit $count($unit,clock) $count($unit,alone) \
                   $count($unit,joint) $before [value_or $rvt_ends $unit 0] $rvt_wns]
}
puts $out ""

puts $out "Trial swap: [llength $estimate] cells in the estimate, [llength $swappable] off the clock paths,"
puts $out "$kept_all kept from the full swap, $kept_single more kept one at a time, [expr {[dict get $sums pool] - [dict get $sums RVT]}] after $rounds check rounds"
puts $out [format "Median delay in RVT over delay before: %.2f for LVT cells, %.2f for SLVT cells" \
               $median_ratio(LVT) $median_ratio(SLVT)]
puts $out "RVT share after the swap  [share $after_rvt $total] ($after_rvt of $total cells, floor $rvt_floor%)"
puts $out "SLVT share after the swap [share $after_slvt $total]"
set floor_cells [expr {int(ceil($rvt_floor / 100.0 * $total))}]
if {$after_rvt < $floor_cells} {
    puts $out "RVT floor missed by [expr {$floor_cells - $after_rvt}] cells. Cells left out by unit:"
    set left_out {}
    foreach unit $unit_order {
        lappend left_out [list $unit [expr {$count($unit,cells) - $count($unit,pool)}]]
    }
    foreach entry [lsort -integer -decreasing -index 1 $left_out] {
        puts $out [format "  %-20s %7d" {*}$entry]
    }
}
if {[llength $failing] > 0} {
    puts $out "[llength $failing] endpoints still fail the trial, worst loss [format %.1f [lindex $failing 0 0]] ps"
}
puts $out ""
puts $out "Before the swap"
puts $out [file_text $reports_dir/vt_pool_before.rpt]
puts $out ""
puts $out "After swapping the estimate"
puts $out [file_text $reports_dir/vt_pool_estimate.rpt]
puts $out ""
puts $out "After swapping every cell off the clock paths"
puts $out [file_text $reports_dir/vt_pool_all.rpt]
puts $out ""
puts $out "After swapping the pool"
puts $out [file_text $reports_dir/vt_pool_after.rpt]
close $out

puts [file_text $report_file]
if {[llength $failing] > 0} {
    fail "[llength $failing] endpoints fail the trial swap after $rounds rounds"
}
