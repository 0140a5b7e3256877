# ============================================================================
# taps.tcl : macro clock gates, their buffers and taps
# ============================================================================

source flow/compact/taps.tcl

# ----------------------------------------------------------------------------
# Gate of each macro clock pin
# ----------------------------------------------------------------------------
# Each macro clock pin with the clock gate that drives it, through buffers
# alone, and those buffers. A pin reached from anything else stops the stage.
proc macro_gate_chains {} {
    set block  [ord::get_db_block]
    set chains {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin     "[$inst getName]/[[$iterm getMTerm] getName]"
            set buffers {}
            set driver  [net_driver [$iterm getNet]]
            while {$driver ne "" && [is_buffer_master [[$driver getInst] getMaster]]} {
                lappend buffers [$driver getInst]
                set input [[$driver getInst] findITerm A]
                set driver [expr {[$input getNet] eq "NULL" ? "" : [net_driver [$input getNet]]}]
            }
            if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                error "cts: $pin is not driven from a clock gate through buffers"
            }
            lappend chains [list $iterm [$driver getInst] $buffers]
        }
    }
    return $chains
}

# Name of the buffer that drives a macro clock pin: the macro's parent and
# the pin (clkbuf_u_accum_x_u_bank0_rclk)
proc pin_buffer_name {iterm} {
    set owner [join [lrange [split [[$iterm getInst] getName] .] 0 end-1] _]
    return "clkbuf_${owner}_[[$iterm getMTerm] getName]"
}

# One buffer between the gate and the pin, placed at x y. Buffers that
# synthesis or an earlier stage left in the chain are removed.
proc gate_pin_buffer {iterm gate chain x y master} {
    set block  [ord::get_db_block]
    set name   [pin_buffer_name $iterm]
    set output [[$gate findITerm GCLK] getNet]
    $iterm disconnect
    foreach old $chain {
        set net   [[$old findITerm Y] getNet]
        set loads 0
        foreach load [$net getITerms] {
            incr loads [$load isInputSignal]
        }
        if {$loads == 0} {
            odb::dbInst_destroy $old
            odb::dbNet_destroy $net
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    $output setSigType CLOCK
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# ----------------------------------------------------------------------------
# Strap stack sites near a pin
# ----------------------------------------------------------------------------
# Vertical straps of a net on a layer, as x, bottom and top, read once
proc layer_straps {net_name layer} {
    global layer_strap_cache
    if {[info exists layer_strap_cache($net_name,$layer)]} {
        return $layer_strap_cache($net_name,$layer)
    }
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer || [$wire getDX] >= [$wire getDY]} {
                continue
            }
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
        }
    }
    set layer_strap_cache($net_name,$layer) $straps
    return $straps
}

# The place nearest x y, within reach, at the middle of a VDD and VSS strap
# pair that crosses a row. The pin's own row may lie inside a macro halo, so
# the rows around it are searched too. Returns the middle and the row's
# bottom, or an empty list.
proc stack_site {x y layer pair_gap reach} {
    set best ""
    set vdd  [layer_straps VDD $layer]
    set vss  [layer_straps VSS $layer]
    foreach row [[ord::get_db_block] getRows] {
        set box    [$row getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($middle - $y) > $reach || [$box xMin] > $x + $reach || [$box xMax] < $x - $reach} {
            continue
        }
        foreach power $vdd {
            lassign $power power_x power_bottom power_top
            if {$power_bottom > [$box yMin] || $power_top < [$box yMax]} {
                continue
            }
            foreach ground $vss {
                lassign $ground ground_x ground_bottom ground_top
                if {abs($power_x - $ground_x) > $pair_gap || $ground_bottom > [$box yMin] || $ground_top < [$box yMax]} {
                    continue
                }
                set site_x [expr {($power_x + $ground_x) / 2}]
                if {$site_x < [$box xMin] || $site_x > [$box xMax]} {
                    continue
                }
                set distance [expr {abs($site_x - $x) + abs($middle - $y)}]
                if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 2])} {
                    set best [list $site_x [$box yMin] $distance]
                }
            }
        }
    }
    return [lrange $best 0 1]
}

# ----------------------------------------------------------------------------
# Gate taps priced at the port registers
# ----------------------------------------------------------------------------
# As tap_macro_buffer_ports, with the input of a chain that ends at a macro
# pin on the tap and one cell of the chain sized, so that the arrival at the
# pin carries the delay of the whole chain. Every pin of the watch list must
# stay within the slew aim too. A feed buffer ahead of a gate is placed
# halfway between the tap's driver and the gate for each tap, so that it
# drives the long wire and the tapped net keeps its edge.
proc tap_chain_ports {input sized watch pin taps masters mean slew_limit ports port_aim skew_target {gate ""} {feed ""}} {
    set best ""
    foreach tap $taps {
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        if {$feed ne ""} {
            lassign [iterm_centre [net_driver $tap]] driver_x driver_y
            lassign [iterm_centre [$gate findITerm CLK]] gate_x gate_y
            $feed setLocation [expr {($driver_x + $gate_x) / 2}] [expr {($driver_y + $gate_y) / 2}]
        }
        estimate_parasitics -placement
        set before [net_load_arrivals $tap]
        set below  [port_clock_pins_below $tap $ports]
        set port_before [worst_offset $below $mean]
        $input connect $tap
        estimate_parasitics -placement
        foreach master $masters {
            replace_cell [$sized getName] $master
            set arrival  [get_property [get_pins $pin] arrival_max_rise]
            set slew     [tcl::mathfunc::max {*}[lmap name $watch {get_property [get_pins $name] slew_max}]]
            set tap_slew [net_load_slew $tap]
            set shift    0.0
            dict for {load time} $before {
                set shift [expr {max($shift, [get_property [get_pins $load] arrival_max_rise] - $time)}]
            }
            set port_after [worst_offset $below $mean]
            set over  [expr {$port_after > $port_aim && $port_after > $port_before + 0.5}]
            set late  [expr {abs($arrival - $mean) > $skew_target}]
            set cost  [expr {abs($arrival - $mean) + $shift + 2.0 * max(0.0, $port_after - $port_before) \
                + ($over ? 1000.0 : 0.0) + ($late ? 100.0 : 0.0)}]
            if {max($slew, $tap_slew) <= $slew_limit && ($best eq "" || $cost < [lindex $best 2])} {
                set place [expr {$feed eq "" ? "" : [$feed getLocation]}]
                set best  [list $tap $master $cost $arrival $tap_slew $shift [llength $below] $port_before $port_after $place]
            }
        }
    }
    if {$best eq ""} {
        error "cts: no tap and buffer drive $pin within $slew_limit ps"
    }
    lassign $best tap master
    $input disconnect
    $input connect $tap
    replace_cell [$sized getName] $master
    if {$feed ne ""} {
        $feed setLocation {*}[lindex $best 9]
    }
    estimate_parasitics -placement
    return $best
}

# A buffer ahead of a gate's clock pin, for a gate too far from every tap
# that arrives early enough
proc gate_feed_buffer {gate name master} {
    set block  [ord::get_db_block]
    set input  [$gate findITerm CLK]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}
