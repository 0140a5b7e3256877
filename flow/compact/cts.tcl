# ============================================================================
# cts.tcl : clock trees of the compact derivative
# ============================================================================
# The released tree stage, with macro taps priced at the port registers
# below the tapped net and each macro clock buffer beside a strap stack.

source flow/common.tcl
source flow/reports.tcl
source flow/clocks.tcl
source flow/compact/taps.tcl

read_stage $results_dir/6_dpl.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set block [ord::get_db_block]

# Clock nets are routed on the upper layers, so the estimate takes M5 in
# place of the platform's average clock wire.
set_wire_rc -clock -layer $cts_wire_layer

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers, which costs hold buffers on every macro path. Their
# clock pins are taken off before the tree and hung on the register tree
# after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend macro_clocks [list $inst $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
if {[llength $macro_clocks] != $cts_macro_clock_pins} {
    error "cts: [llength $macro_clocks] macro clock pins, expected $cts_macro_clock_pins"
}
puts "cts: [llength $macro_clocks] macro clock pins taken off their nets"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -no_inverters

# ----------------------------------------------------------------------------
# Constraints for the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers once the tree
# is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches of a stage
# ----------------------------------------------------------------------------
# The tree builder balances gated branches only coarsely. Where a stage's
# capture branch arrives well ahead of its launch branch, its gate is fed
# through buffers until the two are level.
foreach pair $cts_balanced_gates {
    lassign $pair launch capture
    lassign [balance_gate_branch $launch $capture $cts_balance_buffer $cts_balance_most \
        $cts_balance_tolerance] before after added
    puts [format "cts: %s behind %s by %.1f ps, %d buffers ahead of it leave %.1f ps" \
        $capture $launch $before $added $after]
}

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# Each macro gets a buffer at the strap stack pair nearest its pins, so that
# it draws its current from the stack rather than along a rail from a row
# end. It is driven from the input net of a leaf near it, or from a net a
# level or two above, and sized, whichever brings the pins nearest the mean
# arrival of the registers without moving the port registers below the tap.
set dbu          [$block getDbUnitsPerMicron]
set stack_halo   [expr {round($fp_macro_halo * $dbu)}]
set stack_gap    [expr {round($cts_stack_pair_gap * $dbu)}]
set ports        [port_registers core_clk]
set buffers      {}

# A tap delays the loads of its net and every register below them, the
# macros tapped before it included, so the taps are chosen a second time
# with all of them in place.
foreach pass {1 2} {
    foreach inst [lsort -unique [lmap entry $macro_clocks {lindex $entry 0}]] {
        set pins {}
        foreach entry $macro_clocks {
            lassign $entry owner iterm net_name
            if {$owner eq $inst} {
                lappend pins $iterm
                set clock_net $net_name
            }
        }
        set mean [register_mean_arrival $clock_net]
        lassign [iterm_centre [lindex $pins 0]] x y
        set taps [macro_taps [$block findNet $clock_net] $x $y $cts_macro_leaf_choices $cts_macro_tap_levels]
        if {[llength $taps] == 0} {
            error "cts: no ungated leaf on $clock_net for [$inst getName]"
        }
        if {$pass == 1} {
            set stack [nearest_stack_pair $x $y $cts_stack_layer $stack_halo $stack_gap]
            if {$stack eq ""} {
                error "cts: no strap stack pair crosses the clock pins of [$inst getName]"
            }
            dict set buffers [$inst getName] [macro_buffer $inst $pins $stack $y [lindex $cts_buffers 0]]
        }
        set buffer [dict get $buffers [$inst getName]]
        set pin    "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]"
        lassign [tap_macro_buffer_ports $buffer $pin $taps $cts_buffers $mean $cts_macro_slew_aim $ports \
            $cts_port_offset_aim] tap master cost arrival tap_slew shift below port_before port_after
        puts [format "cts: pass %d, %s on %s by %s, %s, %.1f ps against a mean of %.1f, tapped net %.1f ps slew and %.1f ps later, %d port registers below from %.1f to %.1f ps" \
            $pass [$inst getName] [$tap getName] [$buffer getName] $master $arrival $mean $tap_slew $shift $below $port_before $port_after]
    }
}

detailed_placement
check_placement -verbose

# Where detailed placement left each macro clock buffer against its stacks
set out [open $reports_dir/7_cts_macro_buffers.rpt w]
puts $out [format "%-40s %9s %9s %9s %9s" buffer x y "VDD dx" "VSS dx"]
foreach buffer [dict values $buffers] {
    set box [$buffer getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set power  [lsort -real [lmap strap [strap_stacks VDD $cts_stack_layer [$box yMin] $stack_halo] {expr {abs($strap - $centre)}}]]
    set ground [lsort -real [lmap strap [strap_stacks VSS $cts_stack_layer [$box yMin] $stack_halo] {expr {abs($strap - $centre)}}]]
    puts $out [format "%-40s %9.3f %9.3f %9.3f %9.3f" [$buffer getName] [expr {double($centre) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {[lindex $power 0] / double($dbu)}] [expr {[lindex $ground 0] / double($dbu)}]]
}
close $out
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_cts -out_file $reports_dir/7_cts_tree.rpt
report_clock_skew -digits 1                > $reports_dir/7_cts_skew.rpt
report_clock_latency -digits 1             >> $reports_dir/7_cts_skew.rpt
report_clock_arrivals $reports_dir/7_cts_arrivals.rpt

# The port registers must end within their target of the mean arrival
lassign [port_offset core_clk] offset register
puts [format "cts: core_clk port registers within %.1f ps of the mean (%s), limit %.1f ps" $offset $register $cts_port_offset_max]
if {abs($offset) > $cts_port_offset_max} {
    error [format "cts: core_clk port register %s ends %.1f ps from the mean arrival, over %.1f ps" $register $offset $cts_port_offset_max]
}
report_clock_slack    $reports_dir/7_cts_clocks.rpt

write_stage 7_cts
write_def $results_dir/7_cts.def

report_enable_tree $reports_dir/7_cts_scan_enable.rpt scan_en $enable_fanout_max
