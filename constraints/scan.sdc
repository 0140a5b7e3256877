# ============================================================================
# scan.sdc : scan chain ports
# ============================================================================
# Each chain lies in one clock domain, so each scan port is timed on the clock
# of the register that it reaches. A port of an unstitched netlist reaches no
# register and is timed on core_clk.

# ----------------------------------------------------------------------------
# Chain domains
# ----------------------------------------------------------------------------

proc scan_port_clock {port registers} {
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
        set name [get_full_name $cell]
        foreach clock {core_clk hclk} {
            if {[dict exists $registers $clock $name]} {
                return $clock
            }
        }
    }
    return core_clk
}

set scan_registers {}
foreach clock {core_clk hclk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set scan_registers $clock [get_full_name $cell] 1
    }
    set scan_inputs($clock)  {}
    set scan_outputs($clock) {}
}

foreach port [get_ports scan_in*] {
    lappend scan_inputs([scan_port_clock $port $scan_registers]) $port
}
foreach port [get_ports scan_out*] {
    lappend scan_outputs([scan_port_clock $port $scan_registers]) $port
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# The tester's share of each cycle is a fifth of the period of the mode.

set scan_edge(core_clk)   $core_edge
set scan_edge(hclk)       $hclk_edge
set scan_budget(core_clk) [expr {0.2 * $core_period}]
set scan_budget(hclk)     [expr {0.2 * $hclk_period}]

foreach clock {core_clk hclk} {
    if {[llength $scan_inputs($clock)]} {
        set_input_delay  {*}$scan_edge($clock) -max $scan_budget($clock) $scan_inputs($clock)
        set_input_delay  {*}$scan_edge($clock) -min 0 $scan_inputs($clock)
    }
    if {[llength $scan_outputs($clock)]} {
        set_output_delay {*}$scan_edge($clock) -max $scan_budget($clock) $scan_outputs($clock)
        set_output_delay {*}$scan_edge($clock) -min 0 $scan_outputs($clock)
    }
}
