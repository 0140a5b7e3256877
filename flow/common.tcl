# ============================================================================
# common.tcl : views, constraints and corner for every layout stage
# ============================================================================

source flow/settings.tcl
source flow/checks.tcl

# A derivative's settings are read over the released ones
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne "flow/settings.tcl"} {
    source $::env(FLOW_CONFIG)
}

set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(RESULTS_DIR)
set reports_dir  $::env(REPORTS_DIR)
set design_top   $::env(DESIGN_TOP)
file mkdir $reports_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc read_views {} {
    foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
    }
}

proc read_libraries {} {
    foreach lib $::env(LAYOUT_LIBS) {
        read_liberty $lib
    }
    set_dont_use $::env(LAYOUT_DONT_USE)
}

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------
# The constraints carry the clocks, the uncertainty and the derates for
# on-chip variation, 5% on cells and wires and 10% on the macros, whose views
# are typical only.
proc read_constraints {} {
    global platform_dir rc_m8_resistance rc_m9_resistance
    read_checked_sdc $::env(SDC_FUNC)
    source $platform_dir/setRC.tcl

    # The platform gives the supply layers no resistance, which stops the
    # drop analysis, so they take the extraction rules' values.
    set_layer_rc -layer M8 -resistance $rc_m8_resistance
    set_layer_rc -layer M9 -resistance $rc_m9_resistance
}

proc read_stage {odb} {
    read_libraries
    read_db $odb
    read_constraints
}

proc write_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Instances of one master whose names start with a hierarchical path
proc find_instances {master prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set name [$inst getName]
        if {$prefix eq "" || [string first "$prefix." $name] == 0 || [string first "$prefix/" $name] == 0} {
            lappend found $inst
        }
    }
    return $found
}

# Spare cells are placed by flow/spares.tcl and stay off the scan chains and
# out of every Vt swap.
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc read_sync_list {} {
    global results_dir
    set paths {}
    set listing [open $results_dir/1_synth.sync]
    foreach line [split [read $listing] "\n"] {
        if {$line ne "" && ![string match "#*" $line]} {
            lappend paths $line
        }
    }
    close $listing
    return $paths
}

proc in_synchronizer {name sync_paths} {
    foreach path $sync_paths {
        if {[string first "$path." $name] == 0 || [string first "$path/" $name] == 0} {
            return 1
        }
    }
    return 0
}
