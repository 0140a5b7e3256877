# ============================================================================
# metal_edit.tcl : pin edits of the metal-only ECO
# ============================================================================

# Nets whose pins changed, for the router, and the edits in order, so that
# a trial plan can be taken back
set ::metal_touched_nets {}
set ::metal_undo {}

proc metal_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "metal: the net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    lappend ::metal_touched_nets $name
    lappend ::metal_undo [list net $name]
}

# Spares and their tie nets are kept from repair, so the mark is lifted for
# the edit and set again after it.
proc metal_connect {inst_name pin_name net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set net  [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "metal: no instance $inst_name or no net $net_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "metal: $inst_name has no pin $pin_name"
    }
    set old [$iterm getNet]
    set nets [lsort -unique [concat [expr {$old eq "NULL" ? {} : [list $old]}] [list $net]]]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach changed $nets {
        set net_held($changed) [$changed isDoNotTouch]
        $changed setDoNotTouch 0
        lappend ::metal_touched_nets [$changed getName]
    }

    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::metal_undo [list pin $inst_name $pin_name [expr {$old eq "NULL" ? "" : [$old getName]}]]

    foreach changed $nets {
        $changed setDoNotTouch $net_held($changed)
    }
    $inst setDoNotTouch $inst_held
}

# Takes back every edit since the last call, newest first
proc metal_take_back {} {
    set block [ord::get_db_block]
    foreach edit [lreverse $::metal_undo] {
        if {[lindex $edit 0] eq "net"} {
            odb::dbNet_destroy [$block findNet [lindex $edit 1]]
            continue
        }
        lassign $edit kind inst_name pin_name old_name
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        set inst_held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set nets [list [$iterm getNet]]
        if {$old_name ne ""} {
            lappend nets [$block findNet $old_name]
        }
        foreach changed $nets {
            set net_held($changed) [$changed isDoNotTouch]
            $changed setDoNotTouch 0
        }
        $iterm disconnect
        if {$old_name ne ""} {
            $iterm connect [$block findNet $old_name]
        }
        foreach changed $nets {
            $changed setDoNotTouch $net_held($changed)
        }
        $inst setDoNotTouch $inst_held
    }
    set ::metal_undo {}
    set ::metal_touched_nets {}
}
