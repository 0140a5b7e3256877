# ============================================================================
# enable_paths.tcl : macro clock gate enable paths of the derivative
# ============================================================================
# Reads a stage database at the slow corner and tables, for each gate that
# drives a macro clock pin, the setup slack at its enable and at the macro's
# own enable pin. ENABLE_PATHS_LEAD is the lead in ps that the gate's clock
# pin will have over the macro pin once the tree is built; with ideal clocks
# it is taken off the enable's slack.

source flow/common.tcl
read_stage $::env(ENABLE_PATHS_ODB)

set lead   $::env(ENABLE_PATHS_LEAD)
set report [open $::env(ENABLE_PATHS_REPORT) w]
set block  [ord::get_db_block]

# Gate to pin pairs
set macro_enable {rclk ren_in wclk wen_in clk ce_in}
set rows 0
puts $report [format "%-30s %-5s %-7s %12s %12s %14s" gate pin enable "gate ps" "macro ps" "gate-lead ps"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach {clock_pin enable_pin} $macro_enable {
        set iterm [$inst findITerm $clock_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver ""
        foreach net_iterm [[$iterm getNet] getITerms] {
            if {[$net_iterm isOutputSignal]} {
                set driver [$net_iterm getInst]
            }
        }
        while {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]]} {
            set input ""
            foreach driver_iterm [$driver getITerms] {
                if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
                    set input [$driver_iterm getNet]
                }
            }
            set driver ""
            if {$input ne ""} {
                foreach net_iterm [$input getITerms] {
                    if {[$net_iterm isOutputSignal]} {
                        set driver [$net_iterm getInst]
                    }
                }
            }
        }
        if {$driver eq ""} {
            puts $report "[$inst getName]/$clock_pin: no gate drives the pin"
            continue
        }
        set gate_name  [$driver getName]
        set gate_slack [get_property [get_pins $gate_name/ENA] slack_max]
        set pin_slack  [get_property [get_pins [$inst getName]/$enable_pin] slack_max]
        puts $report [format "%-30s %-5s %-7s %12.1f %12.1f %14.1f" [string map {.u_icg ""} $gate_name] $clock_pin $enable_pin \
                          $gate_slack $pin_slack [expr {$gate_slack - $lead}]]
        incr rows
    }
}
puts $report "gates: $rows"
close $report
if {$rows != 13} {
    puts "enable_paths: $rows gates found, 13 expected"
    exit 1
}
