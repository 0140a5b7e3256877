# ============================================================================
# scan.tcl : scan chains stitched by location, scan_en tree
# ============================================================================

source flow/common.tcl

read_stage $results_dir/4_gpl.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# A clock pin is traced back through buffers, inverters and clock gates to
# its port.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

# Placement repair may have sized the scan flops, so they are found by the
# family name of their masters.
set sync_paths [read_sync_list]
set domains    [dict create]
foreach inst [$block getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]] || [is_spare $inst]} {
        continue
    }
    if {[in_synchronizer [$inst getName] $sync_paths]} {
        error "scan: synchronizer flop [$inst getName] is a scan flop"
    }
    set port [clock_port [$inst findITerm CLK]]
    if {[lsearch -exact $scan_domains $port] < 0} {
        error "scan: [$inst getName] is clocked from '$port', not from one of $scan_domains"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# Chains are shared out by flop count, at least one a domain, and none may
# pass the length limit.
set total 0
dict for {port flops} $domains {
    incr total [llength $flops]
}
set shares [dict create]
set given  0
dict for {port flops} $domains {
    set share [expr {max(1, int(floor(double($scan_chains) * [llength $flops] / $total)))}]
    dict set shares $port $share
    incr given $share
}
while {$given < $scan_chains} {
    set longest ""
    dict for {port flops} $domains {
        set length [expr {double([llength $flops]) / [dict get $shares $port]}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $port
            set longest_length $length
        }
    }
    dict incr shares $longest
    incr given
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each domain is cut into upright strips of equal count. A chain climbs the
# west half of its strip and comes down the east half, so that both of its
# ends lie near the scan ports on the south edge.
set chains {}
dict for {port flops} $domains {
    set count [dict get $shares $port]
    set by_x  [lsort -integer -index 0 $flops]
    set total [llength $by_x]
    set size  [expr {int(ceil(double($total) / $count))}]
    if {$size > $scan_max_length} {
        error "scan: $port needs chains of $size flops, over $scan_max_length"
    }
    for {set index 0} {$index < $count} {incr index} {
        set strip [lrange $by_x [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set half  [expr {[llength $strip] / 2}]
        set up    [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set down  [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        set order [concat $up $down]
        set centre [expr {([lindex $strip 0 0] + [lindex $strip end 0]) / 2}]
        lappend chains [list $centre $port [lmap flop $order {lindex $flop 2}]]
    }
}

# Chains and scan port pairs are matched west to east.
set ports {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    lappend ports [list [[$bterm getBBox] xMin] $index]
}
set ports  [lsort -integer -index 0 $ports]
set chains [lsort -integer -index 0 $chains]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# The tie that held a scan output low goes once nothing reads it.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [driver_of $net]
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

set report [open $reports_dir/5_scan_chains.rpt w]
foreach chain $chains port $ports {
    lassign $chain centre domain flops
    set index [lindex $port 1]
    set previous [port_net $block "scan_in\[$index\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop QN]
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net  [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        remove_dead_drivers $old_net
    }
    $out_port connect $previous
    puts $report [format "chain %2d  %-9s %4d flops  strip centre %8.2f um  first %s  last %s" \
        $index $domain [llength $flops] [expr {double($centre) / $dbu}] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# ----------------------------------------------------------------------------
# scan_en buffer tree
# ----------------------------------------------------------------------------
# Timing-driven placement buffers scan_en already where its loads break the
# slew limit. Any level that the port still needs is built here: the loads are
# split in halves across their wider spread until a group is small enough for
# one buffer, which is put at the group's centre.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_loads [lrange $sorted $half end] $limit]]
}

set enable_net    [port_net $block scan_en]
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set level 0
while {1} {
    set loads {}
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $scan_enable_fanout} {
        puts "scan: scan_en drives [llength $loads] loads after $level added levels"
        break
    }
    set group_index 0
    foreach group [split_loads $loads $scan_enable_fanout] {
        set name "scan_enable_l${level}_$group_index"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm Y] connect $net
        incr group_index
    }
    puts "scan: scan_en tree level $level has $group_index buffers"
    incr level
}

# The port drives one buffer at its pin, since scan_en switches in the shift
# mode and every switching port is buffered.
set port_loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_loads $iterm
    }
}
set buffer [odb::dbInst_create $block $buffer_master scan_enable_port]
set net    [odb::dbNet_create $block scan_enable_port_out]
foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $net
}
[$buffer findITerm A] connect $enable_net
[$buffer findITerm Y] connect $net
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core    [$block getCoreArea]
set pin_x   [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set pin_y   [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
$buffer setLocation $pin_x $pin_y
$buffer setPlacementStatus PLACED
puts "scan: scan_en port buffer drives [llength $port_loads] loads"

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------
global_connect
check_supply_pins
check_unconstrained

write_stage 5_scan
write_verilog $results_dir/5_scan.v
write_def $results_dir/5_scan.def
