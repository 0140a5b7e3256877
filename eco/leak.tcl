# ============================================================================
# leak.tcl : leakage recovery by Vt swap on the routed database
# ============================================================================

source flow/common.tcl
source flow/reports.tcl
source eco/settings.tcl

# A derivative's settings are read over the ECO's
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne "flow/settings.tcl"} {
    source $::env(FLOW_CONFIG)
}

set base_dir     $::env(ECO_BASE)
set units        $::env(ECO_UNITS)
set report_file  $reports_dir/leak.rpt
set swap_file    $reports_dir/leak_swaps.txt

proc fail {message} {
    puts stderr "leak: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Base database, three corners and the base's parasitics
# ----------------------------------------------------------------------------
# Setup is judged at the slow corner, hold at the fast one, and leakage at
# the slow and typical ones. A Vt swap changes no wire, so the base's
# extraction holds for the swapped layout. The kit has one set of
# extraction rules, read into each corner.
define_corners slow fast typical
foreach {corner variable} {slow LAYOUT_LIBS fast LAYOUT_FAST_LIBS typical LAYOUT_TYPICAL_LIBS} {
    foreach lib $::env($variable) {
        read_liberty -corner $corner $lib
    }
}
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast typical} {
    read_spef -corner $corner $base_dir/final.spef
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Vt of a master and its twins
# ----------------------------------------------------------------------------
proc vt_of {master_name} {
    switch -glob $master_name {
        *_ASAP7_75t_SL { return SLVT }
        *_ASAP7_75t_L  { return LVT }
        *_ASAP7_75t_R  { return RVT }
        default        { return "" }
    }
}

# A twin must have the same footprint, so that the swap needs no new
# placement or wire.
proc twin {master_name vt} {
    global db
    set suffix [dict get {LVT L RVT R SLVT SL} $vt]
    regsub {_ASAP7_75t_(SL|L|R)$} $master_name _ASAP7_75t_$suffix name
    set master [$db findMaster $master_name]
    set other  [$db findMaster $name]
    if {$other eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
    }
    if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return ""
    }
    return $name
}

proc has_signal_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
            return 1
        }
    }
    return 0
}

proc swap_to {inst master_name} {
    replace_cell [sta::db_inst_to_sta $inst] [lindex [get_lib_cells */$master_name] 0]
}

proc value_or {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Leakage is the Leakage column of report_power in mW: of the whole block
# (Total row) and of its standard cells (Total less Macro).
proc leakage_mw {corner} {
    with_output_to_variable text {
        report_power -corner $corner
    }
    set total ""
    set macro 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^(Total|Macro)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage all]} {
            set value [expr {1000.0 * $leakage}]
            if {$group eq "Total"} {
                set total $value
            } else {
                set macro $value
            }
        }
    }
    if {$total eq ""} {
        fail "no Total row in report_power at $corner"
    }
    return [list $total [expr {$total - $macro}]]
}

proc endpoint_slacks {delay corner limit} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

proc limit_violations {} {
    set count 0
    foreach corner {slow fast} {
        with_output_to_variable text {
            report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators
        }
        foreach line [split $text "\n"] {
            if {[regexp {\(VIOLATED\)} $line]} {
                incr count
            }
        }
    }
    return $count
}

proc new_limit_pins {} {
    global base_limit_pins
    set pins {}
    foreach pin [violating_limit_pins] {
        if {[lsearch -exact $base_limit_pins $pin] < 0} {
            lappend pins $pin
        }
    }
    return $pins
}

proc violating_limit_pins {} {
    set pins {}
    foreach corner {slow fast} {
        with_output_to_variable text {
            report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators
        }
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> name]} {
                lappend pins $name
            }
        }
    }
    return [lsort -unique $pins]
}

proc timing_summary {} {
    return [list [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
                 [worst_slack -max -corner fast] [worst_slack -min -corner slow]]
}

# ----------------------------------------------------------------------------
# Cells with a higher Vt to go to
# ----------------------------------------------------------------------------
# Cells that drive a clock (tree buffers, clock gates) keep their Vt, so
# that skew and insertion stay those of the base.
proc on_clock_path {inst} {
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]] > 0} {
            return 1
        }
    }
    return 0
}

set cells {}
set unknown_vt {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![has_signal_pin $master] || [is_spare $inst]} {
        continue
    }
    set name [$master getName]
    set vt [vt_of $name]
    if {$vt eq ""} {
        lappend unknown_vt $name
        continue
    }
    set cell_vt($inst)     $vt
    set cell_master($inst) $name
    lappend cells $inst
}
if {[llength $unknown_vt] > 0} {
    fail "[llength $unknown_vt] cells of no known Vt, first [lindex $unknown_vt 0]"
}

# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------
# Registers, clock gates and macros keep hierarchical names. A logic cell
# with a flat name takes the unit that its fan-out reaches most often.
set unit_order [concat $units other]
set unit_match [lsort -decreasing $units]

proc unit_of_name {name} {
    global unit_match
    foreach unit $unit_match {
        if {[string first "$unit." $name] == 0} {
            return $unit
        }
    }
    if {[string first "." $name] >= 0} {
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
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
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
# The base
# ----------------------------------------------------------------------------
proc report_logic_vt {file} {
    global cells
    set counts [dict create LVT 0 RVT 0 SLVT 0]
    foreach inst $cells {
        dict incr counts [vt_of [[$inst getMaster] getName]]
    }
    set total [llength $cells]
    set out [open $file w]
    puts $out [format "%-6s %8s %8s" Vt cells share]
    dict for {flavour count} $counts {
        puts $out [format "%-6s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / max(1, $total)}]]
    }
    puts $out [format "%-6s %8d" total $total]
    close $out
}

report_logic_vt $reports_dir/leak_vt_before.rpt
set before_timing  [timing_summary]
set before_leak_ss [leakage_mw slow]
set before_leak_tt [leakage_mw typical]
set before_limits  [limit_violations]
set base_limit_pins [violating_limit_pins]
set base_setup     [endpoint_slacks max slow $eco_setup_margin]
set base_hold      [endpoint_slacks min fast $eco_hold_margin]
set base_all_setup [endpoint_slacks max slow 1e30]
puts [format "leak: base setup %.1f ps (slow), hold %.1f ps (fast), leakage %.3f mW (SS), %.3f mW (TT)" \
          [lindex $before_timing 0] [lindex $before_timing 1] [lindex $before_leak_ss 0] [lindex $before_leak_tt 0]]
# The base's own limit misses (clock-tree pins, which keep their cells) are
# counted, and only new ones fail a round.
puts "leak: the base has $before_limits slew, capacitance or fanout violations: [join $base_limit_pins {, }]"

# ----------------------------------------------------------------------------
# Endpoints kept for revision B
# ----------------------------------------------------------------------------
# Revision B joins its terms in front of these registers as a metal-only
# change, which can neither resize nor swap a cell. Their fan-in cones keep
# the base's Vt, and each endpoint must keep eco_guard_margin of setup.
set guard_pins {}
foreach prefix $eco_guard_registers {
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map [list "\\" ""] [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        fail "no register is named $prefix"
    }
    foreach inst $found {
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend guard_pins $pin
            }
        }
    }
}
foreach cell [expr {[llength $guard_pins] > 0 ? [get_fanin -to $guard_pins -only_cells] : {}}] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
        set guard_cell($inst) 1
    }
}
proc guard_slacks {} {
    global guard_pins
    set slacks {}
    foreach pin $guard_pins {
        set path [find_timing_paths -path_delay max -corner slow -to $pin]
        if {[llength $path] == 0} {
            fail "no setup path to the guarded pin [get_full_name $pin]"
        }
        lappend slacks [get_full_name $pin] [get_property [lindex $path 0] slack]
    }
    return $slacks
}
set base_guard [guard_slacks]
puts "leak: [array size guard_cell] cells in the cones of the guarded endpoints keep their Vt"

# Slack through a cell is the worst setup slack on its data pins, and its
# delay the latest output arrival less the latest arrival at its inputs (at
# its clock pin for a register), both at the slow corner. Arc delays taken
# one by one were over a second a cell for the wide AND-OR gates.
proc latest_arrival {pin} {
    set latest -1e30
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "INF" && $value ne "-INF" && $value ne ""} {
            set latest [expr {max($latest, $value)}]
        }
    }
    return $latest
}

proc cell_timing {inst} {
    set slack 1e30
    set latest_in -1e30
    set latest_clock -1e30
    set latest_out -1e30
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        set direction [get_property $pin direction]
        if {[llength [get_property $pin clocks]] > 0} {
            # Registers take the rising edge; the falling one arrives half a
            # period later.
            set edge [get_property $pin arrival_max_rise]
            if {$direction eq "input" && $edge ne "INF" && $edge ne "-INF"} {
                set latest_clock [expr {max($latest_clock, $edge)}]
            }
            continue
        }
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "INF" && $pin_slack < $slack} {
            set slack $pin_slack
        }
        if {$direction eq "input"} {
            set latest_in [expr {max($latest_in, [latest_arrival $pin])}]
        } elseif {$direction eq "output"} {
            set latest_out [expr {max($latest_out, [latest_arrival $pin])}]
        }
    }
    set from [expr {$latest_clock > -1e29 ? $latest_clock : $latest_in}]
    set delay [expr {$latest_out > -1e29 && $from > -1e29 ? max(0.0, $latest_out - $from) : 0.0}]
    return [list $slack $delay]
}

# ----------------------------------------------------------------------------
# Checks after a round
# ----------------------------------------------------------------------------
# An endpoint fails when its slack falls below the margin, or, where it was
# below the margin already, when it loses more than the tolerance.
proc failing_paths {delay corner margin baseline} {
    global eco_tolerance
    set failing {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set allowed  [expr {min($margin, [value_or $baseline $endpoint $margin]) - $eco_tolerance}]
        set slack    [get_property $path slack]
        if {$slack < $allowed} {
            lappend failing [list [expr {$allowed - $slack}] $path]
        }
    }
    return [lsort -real -decreasing -index 0 $failing]
}

proc revert {inst} {
    global swapped previous_master reverted_count
    if {[info exists swapped($inst)]} {
        swap_to $inst $previous_master($inst)
        unset swapped($inst)
        set ::ever_reverted($inst) 1
        incr reverted_count
    }
}

# A point at a port gives the top cell, which has no instance in the
# database, so it is skipped.
proc path_insts {path} {
    global skipped_ports
    set insts {}
    foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] != 1} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} {
            set name [get_full_name $pin]
            if {![info exists skipped_ports($name)]} {
                set skipped_ports($name) 1
                puts "leak: port $name on a failing path has no instance, skipped"
            }
            continue
        }
        lappend insts $inst
    }
    return [lsort -unique $insts]
}

# Swapped cells on the path go back, largest added delay first, until the
# loss is covered. Only where the path holds no swapped cell do the swapped
# loads and side drivers of its cells go back, since they move its slews.
proc repair_setup {failing} {
    global swapped added_delay
    foreach item $failing {
        lassign $item loss path
        set on_path {}
        set neighbours {}
        foreach inst [path_insts $path] {
            if {[info exists swapped($inst)]} {
                lappend on_path [list $added_delay($inst) $inst]
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm isSpecial]} {
                    continue
                }
                foreach other [$net getITerms] {
                    lappend neighbours [$other getInst]
                }
            }
        }
        set recovered 0.0
        foreach entry [lsort -real -decreasing -index 0 $on_path] {
            if {$recovered >= $loss} {
                break
            }
            revert [lindex $entry 1]
            set recovered [expr {$recovered + [lindex $entry 0]}]
        }
        if {[llength $on_path] == 0} {
            foreach inst [lsort -unique $neighbours] {
                revert $inst
            }
        }
    }
}

# A hold miss at the fast corner comes from a slower capture register or a
# slower side input, so every swapped cell on the path and at its end goes
# back.
proc repair_hold {failing} {
    foreach item $failing {
        foreach inst [path_insts [lindex $item 1]] {
            revert $inst
        }
    }
}

proc repair_limits {pins} {
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            continue
        }
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach other [get_pins -quiet -of_objects $net] {
                revert [sta::sta_to_db_inst [get_cells -of_objects $other]]
            }
        }
    }
}

proc check_rounds {label} {
    global eco_setup_margin eco_hold_margin base_setup base_hold eco_max_checks reverted_count
    for {set check 1} {$check <= $eco_max_checks} {incr check} {
        set reverted_count 0
        set setup  [failing_paths max slow $eco_setup_margin $base_setup]
        set hold   [failing_paths min fast $eco_hold_margin $base_hold]
        set limits [new_limit_pins]
        if {[llength $setup] == 0 && [llength $hold] == 0 && [llength $limits] == 0} {
            puts "leak: $label clean after [expr {$check - 1}] checks"
            return
        }
        repair_setup $setup
        repair_hold $hold
        repair_limits $limits

        # A path can lose slack to a swap two or more cells away, through the
        # slew at a side input, and then neither it nor its neighbours hold a
        # swap of the round. Its whole fan-in cone goes back then.
        if {$reverted_count == 0} {
            foreach item $setup {
                set endpoint [get_property [lindex $item 1] endpoint]
                puts "leak: $label, [get_full_name $endpoint] fails with no swap on its path or beside it"
                foreach cell [get_fanin -to $endpoint -only_cells] {
                    set inst [sta::sta_to_db_inst $cell]
                    if {$inst ne "NULL"} {
                        revert $inst
                    }
                }
            }
        }
        puts "leak: $label check $check, [llength $setup] setup, [llength $hold] hold and\
              [llength $limits] limit failures, $reverted_count cells reverted"
        if {$reverted_count == 0} {
            break
        }
    }
    fail "$label: failures remain after the checks"
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round swaps, one Vt step up, every cell whose slack over the margin
# covers both the round's threshold and its own estimated slowdown, then
# times again at both corners and takes back swaps until no endpoint fails.
# The thresholds fall from round to round, so cells of long paths, whose
# slowdowns add up, are swapped when the timing of the swaps before them is
# known. A cell can go from SLVT to LVT to RVT.
set next_vt [dict create SLVT LVT LVT RVT]
set round 0
foreach threshold $eco_thresholds {
    incr round
    set candidates {}
    foreach inst $cells {
        set vt [vt_of [[$inst getMaster] getName]]
        if {$vt eq "RVT" || [info exists ever_reverted($inst)] || [info exists guard_cell($inst)]} {
            continue
        }
        if {![info exists clock_cell($inst)]} {
            set clock_cell($inst) [on_clock_path $inst]
        }
        if {$clock_cell($inst)} {
            continue
        }
        set target [twin [[$inst getMaster] getName] [dict get $next_vt $vt]]
        if {$target eq ""} {
            set no_twin($inst) 1
            continue
        }
        lassign [cell_timing $inst] slack delay
        set slowdown [dict get $eco_slowdown $vt]
        if {$slack - $eco_setup_margin >= max($threshold, $slowdown * $delay)} {
            lappend candidates [list $inst $target [expr {$slowdown * $delay}]]
        } else {
            set short($inst) 1
        }
    }
    if {[llength $candidates] == 0} {
        puts "leak: round $round, no candidate at $threshold ps"
        continue
    }
    array unset swapped
    foreach entry $candidates {
        lassign $entry inst target added
        set added_delay($inst) $added
        set previous_master($inst) [[$inst getMaster] getName]
        swap_to $inst $target
        set swapped($inst) 1
    }
    puts "leak: round $round, [llength $candidates] cells with $threshold ps or more swapped one Vt step up"
    check_rounds "round $round"
    set kept_round [array size swapped]
    foreach inst [array names swapped] {
        set ever_swapped($inst) 1
        unset -nocomplain ever_reverted($inst)
    }
    puts "leak: round $round kept $kept_round of [llength $candidates]"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
report_logic_vt $reports_dir/leak_vt_after.rpt
set after_timing  [timing_summary]
set after_leak_ss [leakage_mw slow]
set after_leak_tt [leakage_mw typical]
set after_limits  [limit_violations]
set new_limits    [new_limit_pins]
if {[llength $new_limits] > 0} {
    fail "[llength $new_limits] new slew, capacitance or fanout violations after the swap, first [lindex $new_limits 0]"
}
if {[lindex $after_timing 0] < min($eco_setup_margin, [lindex $before_timing 0]) - $eco_tolerance} {
    fail [format "setup at the slow corner fell to %.1f ps" [lindex $after_timing 0]]
}
if {[lindex $after_timing 1] < min($eco_hold_margin, [lindex $before_timing 1]) - $eco_tolerance} {
    fail [format "hold at the fast corner fell to %.1f ps" [lindex $after_timing 1]]
}

set after_guard [guard_slacks]
dict for {pin slack} $after_guard {
    if {$slack < $eco_guard_margin} {
        fail [format "the guarded endpoint %s has %.1f ps of setup, under %d" $pin $slack $eco_guard_margin]
    }
}

# Largest setup losses at the slow corner, by endpoint
set losses {}
set after_setup [endpoint_slacks max slow 1e30]
set before_all  $::base_all_setup
dict for {endpoint slack} $after_setup {
    if {[dict exists $before_all $endpoint]} {
        lappend losses [list [expr {[dict get $before_all $endpoint] - $slack}] $endpoint \
                             [dict get $before_all $endpoint] $slack]
    }
}
set losses [lrange [lsort -real -decreasing -index 0 $losses] 0 14]

set out [open $swap_file w]
puts $out "# leak.tcl: cells swapped to a higher Vt, generated"
foreach inst $cells {
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getName] ne $cell_master($inst)} {
        puts $out "[$inst getName] $cell_master($inst) [[$inst getMaster] getName]"
    }
}
close $out

# Swaps and cells left by unit
foreach unit $unit_order {
    foreach key {cells swapped LVT RVT SLVT clock short reverted} {
        set count($unit,$key) 0
    }
}
foreach inst $cells {
    set unit $cell_unit($inst)
    set vt [vt_of [[$inst getMaster] getName]]
    incr count($unit,cells)
    incr count($unit,$vt)
    if {[[$inst getMaster] getName] ne $cell_master($inst)} {
        incr count($unit,swapped)
    }
    if {$vt eq "RVT"} {
        continue
    }
    if {[info exists clock_cell($inst)] && $clock_cell($inst)} {
        incr count($unit,clock)
    } elseif {[info exists ever_reverted($inst)]} {
        incr count($unit,reverted)
    } else {
        incr count($unit,short)
    }
}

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
puts $out "Leakage ECO on [file tail $base_dir]/final.odb with its parasitics at each corner"
puts $out "setup margin $eco_setup_margin ps at the slow corner, hold margin $eco_hold_margin ps at the fast one"
puts $out ""
puts $out [format "%-28s %12s %12s" figure before after]
puts $out [format "%-28s %12.1f %12.1f" "setup WNS slow (ps)" [lindex $before_timing 0] [lindex $after_timing 0]]
puts $out [format "%-28s %12.1f %12.1f" "hold WNS fast (ps)" [lindex $before_timing 1] [lindex $after_timing 1]]
puts $out [format "%-28s %12.1f %12.1f" "setup WNS fast (ps)" [lindex $before_timing 2] [lindex $after_timing 2]]
puts $out [format "%-28s %12.1f %12.1f" "hold WNS slow (ps)" [lindex $before_timing 3] [lindex $after_timing 3]]
puts $out [format "%-28s %12.3f %12.3f" "leakage SS (mW)" [lindex $before_leak_ss 0] [lindex $after_leak_ss 0]]
puts $out [format "%-28s %12.3f %12.3f" "  of it cells, SS (mW)" [lindex $before_leak_ss 1] [lindex $after_leak_ss 1]]
puts $out [format "%-28s %12.3f %12.3f" "leakage TT (mW)" [lindex $before_leak_tt 0] [lindex $after_leak_tt 0]]
puts $out [format "%-28s %12.3f %12.3f" "  of it cells, TT (mW)" [lindex $before_leak_tt 1] [lindex $after_leak_tt 1]]
puts $out [format "%-28s %12d %12d" "limit violations" $before_limits $after_limits]
puts $out ""
puts $out "Endpoints kept for revision B, setup at the slow corner (ps, at least $eco_guard_margin)"
dict for {pin slack} $after_guard {
    puts $out [format "%-60s %9.1f %9.1f" $pin [dict get $base_guard $pin] $slack]
}
puts $out ""
puts $out "Vt mix before"
puts $out [file_text $reports_dir/leak_vt_before.rpt]
puts $out ""
puts $out "Vt mix after"
puts $out [file_text $reports_dir/leak_vt_after.rpt]
puts $out ""
puts $out "Cells by unit after the swap. Left: on a clock path, short of slack alone, or taken back by a check."
set line [format "%-20s %7s %8s %7s %7s %7s %7s %7s %9s" unit cells swapped LVT RVT SLVT clock short "taken back"]
puts $out $line
puts $out [string repeat - [string length $line]]
foreach unit $unit_order {
    if {$count($unit,cells) == 0} {
        continue
    }
    puts $out [format "%-20s %7d %8d %7d %7d %7d %7d %7d %9d" $unit $count($unit,cells) $count($unit,swapped) \
                   $count($unit,LVT) $count($unit,RVT) $count($unit,SLVT) $count($unit,clock) \
                   $count($unit,short) $count($unit,reverted)]
}
puts $out ""
puts $out "Endpoints that lost the most setup slack at the slow corner (ps)"
puts $out [format "%-60s %9s %9s %9s" endpoint before after loss]
foreach entry $losses {
    lassign $entry loss endpoint before after
    puts $out [format "%-60s %9.1f %9.1f %9.1f" $endpoint $before $after $loss]
}
close $out
puts [file_text $report_file]

# ----------------------------------------------------------------------------
# Views of the swapped layout
# ----------------------------------------------------------------------------
write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog $results_dir/final.v

# The wires are the base's, but the SPEF names each pin's cell, so the
# swapped layout is extracted again.
set ::env(EXTRACT_DEF)  $results_dir/final.def
set ::env(EXTRACT_SPEF) $results_dir/final.spef
exec {*}$::env(EXTRACT_RUN) flow/extract.tcl >@ stdout 2>@ stderr
