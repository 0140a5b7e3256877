# ============================================================================
# cts.tcl : clock trees of the low-power derivative
# ============================================================================

source flow/common.tcl
source flow/reports.tcl
source flow/clocks.tcl
source flow/lp/taps.tcl

read_stage $results_dir/6_dpl.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock nets are routed on the upper layers, so the estimate takes M5 in
# place of the platform's average clock wire.
set_wire_rc -clock -layer $cts_wire_layer

# ----------------------------------------------------------------------------
# Macro clock gates off the tree
# ----------------------------------------------------------------------------
# Each macro clock pin keeps its own gate. The gates' clock pins are taken
# off before the tree, so that the tree builder neither balances them as
# sinks nor builds a tree of its own behind them, and they are hung on the
# register tree after it.
set chains [macro_gate_chains]
if {[llength $chains] != $cts_macro_clock_pins} {
    error "cts: [llength $chains] gated macro clock pins, expected $cts_macro_clock_pins"
}
set gates {}
foreach chain $chains {
    lassign $chain iterm gate
    if {[dict exists $gates [$gate getName]]} {
        error "cts: [$gate getName] drives more than one macro clock pin"
    }
    set clock_pin [$gate findITerm CLK]
    dict set gates [$gate getName] [[$clock_pin getNet] getName]
    $clock_pin disconnect
}
puts "cts: [llength $chains] macro clock gates taken off their nets"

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
foreach pair $cts_balanced_gates {
    lassign $pair launch capture
    lassign [balance_gate_branch $launch $capture $cts_balance_buffer $cts_balance_most \
        $cts_balance_tolerance] before after added
    puts [format "cts: %s behind %s by %.1f ps, %d buffers ahead of it leave %.1f ps" \
        $capture $launch $before $added $after]
}

# ----------------------------------------------------------------------------
# Gate and buffer at a strap stack
# ----------------------------------------------------------------------------
# The buffer stands at the strap stack pair nearest its pin, searched over
# the rows within reach, since the phasor memory's pin faces a macro halo and
# the straps of the rows below it stop at the macro band. The gate goes one
# row farther from the pin, and detailed placement settles both.
set cts_stack_reach 8.0
set stack_halo  [expr {round($fp_macro_halo * $dbu)}]
set stack_gap   [expr {round($cts_stack_pair_gap * $dbu)}]
set reach       [expr {round($cts_stack_reach * $dbu)}]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set buffers     {}
foreach chain $chains {
    lassign $chain iterm gate old_buffers
    lassign [iterm_centre $iterm] x y
    set site [stack_site $x $y $cts_stack_layer $stack_gap $reach]
    if {$site eq ""} {
        error "cts: no strap stack pair within $cts_stack_reach um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign $site site_x site_y
    set buffer [gate_pin_buffer $iterm $gate $old_buffers $site_x $site_y [lindex $cts_buffers 0]]
    set gate_y [expr {$site_y + ($y > $site_y ? -$row_height : $row_height)}]
    $gate setLocation [expr {$site_x - [[$gate getMaster] getWidth] / 2}] $gate_y
    $gate setPlacementStatus PLACED
    dict set buffers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $buffer
}

# ----------------------------------------------------------------------------
# Gates on the register tree
# ----------------------------------------------------------------------------
# Each gate's clock pin is driven from the input net of a leaf near it, or
# from a net a level or two above, and its buffer sized, whichever brings the
# macro pin nearest the mean arrival of the registers without moving the
# port registers below the tap. A tap delays every register below its net,
# the gates tapped before it included, so the taps are chosen twice more
# with all of them in place.
#
# A gate whose pin still misses the skew target gets a feed buffer ahead of
# its clock pin, tapped a level higher.
set ports   [port_registers core_clk]
set results {}
set feeds   {}
foreach pass {1 2 3} {
    foreach chain $chains {
        lassign $chain iterm gate
        set clock_net [dict get $gates [$gate getName]]
        set root      [$block findNet $clock_net]
        set pin       "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set buffer    [dict get $buffers $pin]
        set watch     [list [$buffer getName]/Y [$buffer getName]/A]
        set mean      [register_mean_arrival $clock_net]
        lassign [iterm_centre [$gate findITerm CLK]] x y
        if {![dict exists $feeds $pin]} {
            set taps [macro_taps $root $x $y $cts_macro_leaf_choices $cts_macro_tap_levels]
            if {[llength $taps] == 0} {
                error "cts: no ungated leaf on $clock_net for [$gate getName]"
            }
            set result [tap_chain_ports [$gate findITerm CLK] $buffer $watch $pin $taps $cts_buffers $mean \
                $cts_macro_slew_aim $ports $cts_port_offset_aim $cts_max_skew]
            if {abs([lindex $result 3] - $mean) > $cts_max_skew} {
                puts [format "cts: %s at %.1f ps against a mean of %.1f, fed through a buffer" $pin [lindex $result 3] $mean]
                dict set feeds $pin [gate_feed_buffer $gate "clkfeed_[string range [$buffer getName] 7 end]" \
                    [lindex $cts_buffers 0]]
            }
        }
        set feed ""
        if {[dict exists $feeds $pin]} {
            set feed [dict get $feeds $pin]
            set taps [macro_taps $root $x $y $cts_macro_leaf_choices [expr {$cts_macro_tap_levels + 1}]]
            set result [tap_chain_ports [$feed findITerm A] $feed [concat $watch [list [$gate getName]/CLK]] $pin $taps \
                $cts_buffers $mean $cts_macro_slew_aim $ports $cts_port_offset_aim $cts_max_skew $gate $feed]
        }
        lassign $result tap master cost arrival tap_slew shift below port_before port_after
        dict set results $pin [list $gate $buffer $tap $feed $below $port_before $port_after]
        puts [format "cts: pass %d, %s on %s by %s%s and %s, %s, %.1f ps against a mean of %.1f, tapped net %.1f ps slew and %.1f ps later, %d port registers below from %.1f to %.1f ps" \
            $pass $pin [$tap getName] [expr {$feed eq "" ? "" : "[$feed getName], "}] [$gate getName] [$buffer getName] \
            $master $arrival $mean $tap_slew $shift $below $port_before $port_after]
    }
}

detailed_placement
check_placement -verbose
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

# Chain of each macro clock pin as placed: buffer distance to the pin and to
# its straps, arrival against the mean, port registers below the tap
set mean  [register_mean_arrival core_clk]
set worst 0.0
set worst_pin "-"
set out   [open $reports_dir/7_cts_macro_buffers.rpt w]
puts $out [format "%-32s %-38s %-30s %-18s %7s %7s %7s %8s %8s %-28s %5s %8s %8s" pin gate buffer master \
    "to pin" "VDD dx" "VSS dx" arrival offset tap ports before after]
dict for {pin result} $results {
    lassign $result gate buffer tap feed below port_before port_after
    set box    [$buffer getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set power  [lsort -real [lmap strap [strap_stacks VDD $cts_stack_layer [$box yMin] $stack_halo] {expr {abs($strap - $centre)}}]]
    set ground [lsort -real [lmap strap [strap_stacks VSS $cts_stack_layer [$box yMin] $stack_halo] {expr {abs($strap - $centre)}}]]
    lassign [iterm_centre [$buffer findITerm Y]] buffer_x buffer_y
    set macro_pin [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    lassign [iterm_centre $macro_pin] pin_x pin_y
    set distance [expr {(abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)) / double($dbu)}]
    set arrival  [get_property [get_pins $pin] arrival_max_rise]
    set offset   [expr {$arrival - $mean}]
    if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $pin
    }
    puts $out [format "%-32s %-38s %-30s %-18s %7.2f %7.3f %7.3f %8.1f %+8.1f %-28s %5d %8.1f %8.1f" $pin \
        [$gate getName] [$buffer getName] [[$buffer getMaster] getName] $distance \
        [expr {[lindex $power 0] / double($dbu)}] [expr {[lindex $ground 0] / double($dbu)}] \
        $arrival $offset [expr {$feed eq "" ? [$tap getName] : "[$tap getName] by [$feed getName]"}] $below \
        $port_before $port_after]
}
puts $out [format "mean register arrival %.1f ps, worst macro pin %+.1f ps (%s), target %.1f ps" $mean $worst $worst_pin $cts_max_skew]
close $out
puts [format "cts: macro clock pins within %+.1f ps of the mean (%s), target %.1f ps" $worst $worst_pin $cts_max_skew]
if {abs($worst) > $cts_max_skew} {
    error [format "cts: macro clock pin %s ends %+.1f ps from the mean arrival, over %.1f ps" $worst_pin $worst $cts_max_skew]
}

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
