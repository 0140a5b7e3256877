# ============================================================================
# clocks.tcl : clock tree queries, macro clock taps and reports
# ============================================================================

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer_master {master} {
    return [string match BUF* [$master getName]]
}

proc is_repeater_master {master} {
    return [expr {[string match BUF* [$master getName]] || [string match INV* [$master getName]]}]
}

proc is_register_clock {iterm} {
    set inst [$iterm getInst]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[$inst getMaster] getName]]}]
}

# Nets of the tree below a root net, reached through buffers alone, so that
# nets behind clock gates are left out.
proc ungated_tree_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer_master [$inst getMaster]]} {
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend queue [$pin getNet]
                }
            }
        }
    }
    return $found
}

# Mean late arrival at the register clock pins of a clock, macros aside
proc register_mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match *u_macro* [get_full_name $pin]] || $arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / max(1, $count)}]
}

# Mean late arrival at the registers below a clock gate's output
proc gate_register_mean {gate} {
    set block [ord::get_db_block]
    set inst  [$block findInst $gate]
    if {$inst eq "NULL"} {
        error "no clock gate $gate"
    }
    set total 0.0
    set count 0
    foreach net [ungated_tree_nets [[$inst findITerm GCLK] getNet]] {
        foreach iterm [$net getITerms] {
            if {![is_register_clock $iterm]} {
                continue
            }
            set pin [get_pins "[[$iterm getInst] getName]/CLK"]
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        error "no register below $gate"
    }
    return [expr {$total / $count}]
}

# Delays the capture gate of a stage by buffers ahead of its clock pin, one
# at a time, until its registers are within half a buffer's delay of the
# launching gate's, or from the start within half the tolerance. Returns the
# gap before and after and the count.
proc balance_gate_branch {launch capture master most tolerance} {
    set block  [ord::get_db_block]
    set before [expr {[gate_register_mean $launch] - [gate_register_mean $capture]}]
    set gap    $before
    set added  0
    set step   $tolerance
    while {$added < $most && $gap >= $step / 2} {
        set pin   [$block findInst $capture]
        lassign [iterm_centre [$pin findITerm CLK]] x y
        set name  [string map {. _} $capture]_balance
        insert_buffer -buffer_cell $master -load_pins [get_pins $capture/CLK] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net
        estimate_parasitics -placement
        set next [expr {[gate_register_mean $launch] - [gate_register_mean $capture]}]
        set step [expr {$gap - $next}]
        set gap  $next
        incr added
    }
    return [list $before $gap $added]
}

# Leaf nets below a root net: driven by a buffer, holding register clock
# pins, each with its driver's distance from x y and its registers' arrival.
proc leaf_nets {root x y} {
    set leaves {}
    foreach net [ungated_tree_nets $root] {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} {
            continue
        }
        set register ""
        foreach iterm [$net getITerms] {
            if {[is_register_clock $iterm]} {
                set register "[[$iterm getInst] getName]/CLK"
                break
            }
        }
        if {$register eq ""} {
            continue
        }
        lassign [iterm_centre $driver] driver_x driver_y
        set arrival [get_property [get_pins $register] arrival_max_rise]
        lappend leaves [list $net [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $arrival]
    }
    return [lsort -integer -index 1 $leaves]
}

# Input nets of the nearest leaves and the nets above them, up to depth
# levels, each once
proc macro_taps {root x y count depth} {
    set taps {}
    foreach leaf [lrange [leaf_nets $root $x $y] 0 [expr {$count - 1}]] {
        foreach tap [tap_nets [lindex $leaf 0] $depth] {
            if {[lsearch -exact $taps $tap] < 0} {
                lappend taps $tap
            }
        }
    }
    return $taps
}

# A buffer drives the macro's clock pins from a place beside them.
proc macro_buffer {inst pins x y master} {
    set block  [ord::get_db_block]
    set name   "clkbuf_[string map {. _} [$inst getName]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Input net of a leaf's driver and the nets above it, up to depth levels
proc tap_nets {leaf depth} {
    set taps {}
    set net  $leaf
    for {set level 0} {$level < $depth} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend taps $net
    }
    return $taps
}

# Slowest edge at the loads of a net
proc net_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Slowest edge at any pin of a net, its driver too. A macro's clock pin has
# no slew of its own in the timer, so its buffer's output stands for it.
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Latest arrival at the loads of a net, by pin name
proc net_load_arrivals {net} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            dict set arrivals $pin [get_property [get_pins $pin] arrival_max_rise]
        }
    }
    return $arrivals
}

# The buffer's input goes to the tap and its size to the one from the list
# that bring the macro's pins nearest to the mean arrival. Each choice is
# timed. Both the macro's pins and every load of the tapped net must stay
# within the slew aim, since a tap high in the tree reaches the macro over a
# long wire, which slows the tapped net itself. The delay that the new load
# adds to the tapped net's own loads counts against the choice, as it moves
# every register below them.
proc tap_macro_buffer {buffer pin taps masters mean slew_limit} {
    set input [$buffer findITerm A]
    set best  ""
    foreach tap $taps {
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        estimate_parasitics -placement
        set before [net_load_arrivals $tap]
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
            set cost [expr {abs($arrival - $mean) + $shift}]
            if {$slew <= $slew_limit && $tap_slew <= $slew_limit && ($best eq "" || $cost < [lindex $best 2])} {
                set best [list $tap $master $cost $arrival $tap_slew $shift]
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

# Repair of the clock nets' slew, which repair_design leaves alone: the
# driver of each clock net with a load over the limit moves one size up the
# tree's buffer list a round. Returns the pins still over the limit.
proc repair_clock_slew {limit masters rounds estimate} {
    set block [ord::get_db_block]
    for {set round 0} {$round <= $rounds} {incr round} {
        set slow {}
        foreach clock [all_clocks] {
            foreach net [clock_network_nets [[$block findBTerm [get_name $clock]] getNet]] {
                if {[net_worst_slew $net] > $limit} {
                    lappend slow $net
                }
            }
        }
        if {[llength $slow] == 0 || $round == $rounds} {
            break
        }
        set resized 0
        foreach net $slow {
            set driver [net_driver $net]
            if {$driver eq ""} {
                continue
            }
            set inst  [$driver getInst]
            set index [lsearch -exact $masters [[$inst getMaster] getName]]
            if {$index >= 0 && $index < [llength $masters] - 1} {
                replace_cell [$inst getName] [lindex $masters [expr {$index + 1}]]
                incr resized
            }
        }
        puts "repair_clock_slew: round [expr {$round + 1}], [llength $slow] clock nets over $limit ps, $resized drivers resized"
        if {$resized == 0} {
            break
        }
        estimate_parasitics {*}$estimate
    }
    puts "repair_clock_slew: [llength $slow] clock nets left over $limit ps"
    return [llength $slow]
}

# Every net of the clock network below a root net: through buffers,
# inverters and clock gates.
proc clock_network_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match ICG* [$master getName]]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
            } elseif {![is_repeater_master $master]} {
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend queue [$pin getNet]
                }
            }
        }
    }
    return $found
}

# Slowest edge at any pin of each clock network, drivers and loads alike,
# against the clock-path limit
proc report_clock_slew {file limit} {
    set block [ord::get_db_block]
    set out   [open $file w]
    puts $out [format "%-10s %8s %10s %6s  %s" clock pins "worst (ps)" over "worst pin"]
    set total_over 0
    foreach clock [all_clocks] {
        set name    [get_name $clock]
        set pins    0
        set over    0
        set worst   0.0
        set worst_pin "-"
        foreach net [clock_network_nets [[$block findBTerm $name] getNet]] {
            foreach iterm [$net getITerms] {
                set pin  "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set slew [get_property [get_pins $pin] slew_max]
                if {$slew eq ""} {
                    continue
                }
                incr pins
                if {$slew > $limit} {
                    incr over
                }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $pin
                }
            }
        }
        puts $out [format "%-10s %8d %10.1f %6d  %s" $name $pins $worst $over $worst_pin]
        incr total_over $over
    }
    puts $out "limit $limit ps, $total_over pins over it"
    close $out
    return $total_over
}

# ----------------------------------------------------------------------------
# Arrivals at the clock pins
# ----------------------------------------------------------------------------
# Late rising arrival at every register clock pin of each clock, its mean, its
# spread, the largest offset of a register on a port path from the mean, and
# each macro clock pin against the mean.
proc port_registers {clock} {
    set registers {}
    foreach port [all_inputs] {
        if {[lsearch -exact {core_clk hclk scan_en test_mode} [get_name $port]] >= 0} {
            continue
        }
        foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
            dict set registers [get_full_name $cell] 1
        }
    }
    foreach port [all_outputs] {
        foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
            dict set registers [get_full_name $cell] 1
        }
    }
    return $registers
}

proc report_clock_arrivals {file} {
    set out [open $file w]
    puts $out [format "%-10s %7s %9s %9s %9s %9s %12s  %s" clock pins "mean" "min" "max" "spread" "port offset" "port register"]
    set lines {}
    foreach clock [all_clocks] {
        set name      [get_name $clock]
        set registers [port_registers $name]
        set arrivals  {}
        set offsets   {}
        foreach pin [all_registers -clock $name -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} {
                continue
            }
            lappend arrivals [list $pin $arrival]
        }
        set values [lmap entry $arrivals {lindex $entry 1}]
        set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set port_offset 0.0
        set port_register "-"
        foreach entry $arrivals {
            lassign $entry pin arrival
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $registers $cell] && abs($arrival - $mean) > abs($port_offset)} {
                set port_offset [expr {$arrival - $mean}]
                set port_register $cell
            }
            if {[string match *u_macro* $cell]} {
                lappend lines [format "  %-40s %9.1f %+9.1f" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
            }
        }
        puts $out [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f %+12.1f  %s" $name [llength $values] $mean \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $port_offset $port_register]
    }
    puts $out "\nmacro clock pins: arrival and offset from the mean"
    puts $out [join $lines "\n"]
    close $out
}

# ----------------------------------------------------------------------------
# Buffer tree of an enable port
# ----------------------------------------------------------------------------
# The enable is held by case analysis in the functional mode, whose timing
# never looks at its slew. The tree of buffers and inverters is walked here instead, with the
# case analysis lifted, and a net that drives more loads than the limit stops
# the stage. Call it last, since the session's timing changes.
proc report_enable_tree {file port limit} {
    set block [ord::get_db_block]
    set root  [[$block findBTerm $port] getNet]
    set level 0
    set nets  [list $root]
    set worst 0
    set sinks {}
    set out   [open $file w]
    puts $out [format "%-6s %6s %8s %12s" level nets loads "max fanout"]
    while {[llength $nets] > 0} {
        set next    {}
        set loads   0
        set fanout  0
        foreach net $nets {
            set count 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr count
                set inst [$iterm getInst]
                if {[is_repeater_master [$inst getMaster]]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [$pin getNet]
                        }
                    }
                } else {
                    lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
            incr loads $count
            set fanout [expr {max($fanout, $count)}]
        }
        puts $out [format "%-6d %6d %8d %12d" $level [llength $nets] $loads $fanout]
        set worst [expr {max($worst, $fanout)}]
        set nets  $next
        incr level
    }

    unset_case_analysis [get_ports $port]
    set slowest 0.0
    set slowest_pin ""
    foreach name $sinks {
        set slew [get_property [get_pins $name] slew_max]
        if {$slew ne "" && $slew > $slowest} {
            set slowest $slew
            set slowest_pin $name
        }
    }
    puts $out [format "%s reaches %d pins over %d levels, largest fanout %d (limit %d), slowest edge %.1f at %s" \
        $port [llength $sinks] $level $worst $limit $slowest $slowest_pin]
    close $out
    if {$worst > $limit} {
        error "$port: a net of its tree drives $worst loads, over the limit of $limit"
    }
    puts [format "%s: %d pins over %d levels, largest fanout %d, slowest edge %.1f" \
        $port [llength $sinks] $level $worst $slowest]
}
