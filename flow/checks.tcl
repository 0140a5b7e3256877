# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A constraint whose object list matches nothing, or that the reader drops,
# stops the stage.
proc read_checked_sdc {file} {
    with_output_to_variable messages {
        read_sdc $file
    }
    puts -nonewline $messages
    set empty {}
    foreach line [split $messages "\n"] {
        if {[regexp {^\[WARNING STA-\d+\].*(not found|does nothing|is dropped)} $line]} {
            lappend empty $line
        }
    }
    if {[llength $empty] > 0} {
        error "constraints: [llength $empty] commands match nothing, first: [lindex $empty 0]"
    }
}

proc check_unconstrained {} {
    with_output_to_variable messages {
        check_setup -verbose -unconstrained_endpoints
    }
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $messages -> count]} {
        puts -nonewline $messages
        error "timing: $count unconstrained endpoints"
    }
    puts "timing: no unconstrained endpoint"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro is fixed in place, inside the die, in an orientation that keeps
# its pins on a vertical edge, and clear of the other macros.
proc check_macros {} {
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {[lsearch -exact {R0 MY MX R180} [$inst getOrient]] < 0} {
            lappend faults "[$inst getName] in [$inst getOrient]"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "[$inst getName] leaves the die"
        }
        foreach other $macros {
            if {$other eq $inst} {
                break
            }
            set side [$other getBBox]
            if {[$box xMin] < [$side xMax] && [$side xMin] < [$box xMax] && [$box yMin] < [$side yMax] && [$side yMin] < [$box yMax]} {
                lappend faults "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [llength $macros] placed legally"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on VDD or VSS.
proc check_supply_pins {} {
    set faults 0
    set first  ""
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                incr faults
                if {$first eq ""} {
                    set first "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$faults > 0} {
        error "supplies: $faults supply pins off their net, such as $first"
    }
    puts "supplies: every supply pin on its net"
}

proc check_supply_grid {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
