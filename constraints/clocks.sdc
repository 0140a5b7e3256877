# ============================================================================
# clocks.sdc : clocks, uncertainty, slew limit and derates
# ============================================================================
# The mode file sets core_period and hclk_period before it reads this file.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk     -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold   8 [get_clocks hclk]

# The tree is built to this slew at the slow corner, which keeps the typical
# slew at the clock pins under the sign-off limit of 60 ps.
set_max_transition 80 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Spare registers
# ----------------------------------------------------------------------------
# The layout's spare stage ties each spare register's clock to its group's
# TIELO. The timer does not carry a tie cell's constant, so it would list
# those clock pins as unclocked. They exist only from that stage on.
set spare_clock_pins [get_pins -quiet spare_*_sdf/CLK]
if {[llength $spare_clock_pins] > 0} {
    # Spare register clocks, held low by their tie cells
    set_case_analysis 0 $spare_clock_pins
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only, so their delays carry 10% either way.
foreach macro {fakeregfile_64x64 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Register queries
# ----------------------------------------------------------------------------
# The exceptions name registers and leaf pins of the flat netlist. A pattern
# that finds no register on its clock is an error, so a renamed register
# stops the run instead of leaving a crossing unbounded.

proc clocked_registers {clock pattern} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {[llength $found] == 0} {
        error "no register $pattern on $clock"
    }
    return $found
}

proc clocked_inputs {clock pattern} {
    set found {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match $pattern/D [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    if {[llength $found] == 0} {
        error "no register input $pattern/D on $clock"
    }
    return $found
}
