# ============================================================================
# taps.tcl : port-aware macro taps and buffers beside strap stacks
# ============================================================================

# ----------------------------------------------------------------------------
# Port registers below a net
# ----------------------------------------------------------------------------
# Clock pins of the port registers reached from a net through buffers and
# clock gates
proc port_clock_pins_below {net ports} {
    set pins {}
    set seen {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register_clock $iterm]} {
                if {[dict exists $ports [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]]} {
                    lappend pins "[$inst getName]/CLK"
                }
                continue
            }
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match ICG* $master]} {
                continue
            }
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend queue [$pin getNet]
                }
            }
        }
    }
    return $pins
}

# Largest offset from the mean among the given clock pins
proc worst_offset {pins mean} {
    set worst 0.0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set worst [expr {max($worst, abs($arrival - $mean))}]
    }
    return $worst
}

# Offset of the core_clk port registers from the mean, with the register
proc port_offset {clock} {
    set ports [port_registers $clock]
    set mean  [register_mean_arrival $clock]
    set worst 0.0
    set name  "-"
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $ports $cell]} {
            continue
        }
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set name  $cell
        }
    }
    return [list $worst $name]
}

# ----------------------------------------------------------------------------
# Macro taps priced at the port registers
# ----------------------------------------------------------------------------
# As tap_macro_buffer, and a tap is also charged twice the growth of the
# worst offset of the port registers below the tapped net, which a new load
# high in the tree moves as a group. A choice that leaves one of them beyond
# the aim is taken only when no other is left.
proc tap_macro_buffer_ports {buffer pin taps masters mean slew_limit ports port_aim} {
    set input [$buffer findITerm A]
    set best  ""
    foreach tap $taps {
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        estimate_parasitics -placement
        set before [net_load_arrivals $tap]
        set below  [port_clock_pins_below $tap $ports]
        set port_before [worst_offset $below $mean]
        $input connect $tap
        estimate_parasitics -placement
        foreach master $masters {
            replace_cell [$buffer getName] $master
            set arrival  [get_property [get_pins $pin] arrival_max_rise]
            set slew     [get_property [get_pins $pin] slew_max]
            set tap_slew [net_load_slew $tap]
            set shift    0.0
            dict for {load time} $before {
                set shift [expr {max($shift, [get_property [get_pins $load] arrival_max_rise] - $time)}]
            }
            set port_after [worst_offset $below $mean]
            set over  [expr {$port_after > $port_aim && $port_after > $port_before + 0.5}]
            set cost  [expr {abs($arrival - $mean) + $shift + 2.0 * max(0.0, $port_after - $port_before) + ($over ? 1000.0 : 0.0)}]
            if {$slew <= $slew_limit && $tap_slew <= $slew_limit && ($best eq "" || $cost < [lindex $best 2])} {
                set best [list $tap $master $cost $arrival $tap_slew $shift [llength $below] $port_before $port_after]
            }
        }
    }
    if {$best eq ""} {
        error "cts: no tap and buffer drive $pin within $slew_limit ps"
    }
    lassign $best tap master
    $input disconnect
    $input connect $tap
    replace_cell [$buffer getName] $master
    estimate_parasitics -placement
    return $best
}

# ----------------------------------------------------------------------------
# Macro clock buffers beside a strap stack
# ----------------------------------------------------------------------------
# x of the M5 straps of a net that cross height y, outside every macro and
# its halo, in database units
proc strap_stacks {net_name layer y halo} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
                [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$wire getDX] >= [$wire getDY] || [$wire yMin] > $y || [$wire yMax] < $y} {
                continue
            }
            set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            set inside 0
            foreach macro $macros {
                lassign $macro x0 x1 y0 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend found $x
            }
        }
    }
    return [lsort -integer -unique $found]
}

# The VDD and VSS straps of a pair nearest x; returns the pair's middle, or
# an empty list when no pair crosses y
proc nearest_stack_pair {x y layer halo pair_gap} {
    set best ""
    set vss [strap_stacks VSS $layer $y $halo]
    foreach power [strap_stacks VDD $layer $y $halo] {
        foreach ground $vss {
            if {abs($power - $ground) > $pair_gap} {
                continue
            }
            set middle [expr {($power + $ground) / 2}]
            if {$best eq "" || abs($middle - $x) < abs($best - $x)} {
                set best $middle
            }
        }
    }
    return $best
}
