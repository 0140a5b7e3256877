# ============================================================================
# fence_measure.tcl : wire length and slack of one fence trial
# ============================================================================

source flow/common.tcl
source flow/corners.tcl

# Clocks are ideal up to detailed placement, at both corners.
read_corner_libraries
read_db $results_dir/6_dpl.odb
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Wire length
# ----------------------------------------------------------------------------
# Half-perimeter of the pin centres of every signal and clock net
set hpwl 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] > 1} {
        set hpwl [expr {$hpwl + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
}

# ----------------------------------------------------------------------------
# Fence held
# ----------------------------------------------------------------------------
# A member outside its box, or a stranger inside it, means the placer did
# not keep the fence, so the trial fails.
set members 0
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
    }
    set inside 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set cell [$inst getBBox]
            if {[$cell xMin] < $x0 || [$cell yMin] < $y0 || [$cell xMax] > $x1 || [$cell yMax] > $y1} {
                error "fence: member [$inst getName] lies outside [$region getName]"
            }
        }
    }
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}
                && [$cell xMin] >= $x0 && [$cell yMin] >= $y0 && [$cell xMax] <= $x1 && [$cell yMax] <= $y1} {
            incr inside
        }
    }
    if {$inside > 0} {
        error "fence: $inside cells outside the group lie inside [$region getName]"
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# Members are counted as fenced, before placement repair added buffers to
# the group.
set fenced ""
set listing [open $reports_dir/4_gpl_fence.rpt]
foreach line [split [read $listing] "\n"] {
    regexp {^members\s+(\d+)$} $line -> fenced
}
close $listing
if {$fenced eq ""} {
    error "fence: no member count in $reports_dir/4_gpl_fence.rpt"
}
puts "fence: $fenced cells fenced, $members in the group at detailed placement"

set result [format "%s %s %d %.1f %.1f %.1f %.1f %.1f" $::env(FENCE_TRIAL) $::env(FENCE_SEED) $fenced \
    [expr {double($hpwl) / $dbu}] \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
set out [open $results_dir/fence.result w]
puts $out $result
close $out
puts "fence: trial seed members HPWL_um setup_WNS_ps setup_TNS_ps hold_WNS_SS_ps hold_WNS_FF_ps"
puts "fence: $result"
