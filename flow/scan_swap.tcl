# ============================================================================
# scan_swap.tcl : functional flops become scan flops
# ============================================================================
# Every DFFHQN outside the synchronizers takes its SDFH twin, whose data,
# clock and output pins have the same function, and its SE pin joins scan_en. The SI pins are
# wired when the chains are stitched after the first global placement.

set block       [ord::get_db_block]
set sync_paths  [read_sync_list]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan swap: port scan_en has no net"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master_name]} {
        continue
    }
    if {[in_synchronizer [$inst getName] $sync_paths]} {
        incr kept
        continue
    }
    set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $master_name]]
    if {$scan_master eq "NULL"} {
        error "scan swap: no master [dict get $scan_flop_map $master_name]"
    }

    # The scan flop has two pins more, so the instance is made anew under
    # its old name with the old nets.
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [lsearch -exact {POWER GROUND} [$iterm getSigType]] < 0} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
