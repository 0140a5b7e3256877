# ============================================================================
# fence_bad.tcl : one fence member moved out of its box
# ============================================================================

read_db $::env(RESULTS_DIR)/6_dpl.odb
set block [ord::get_db_block]

set region [lindex [$block getRegions] 0]
if {$region eq ""} {
    error "fence_bad: $::env(RESULTS_DIR)/6_dpl.odb holds no fence"
}
set member [lindex [[lindex [$region getGroups] 0] getInsts] 0]
set core   [$block getCoreArea]
$member setLocation [$core xMin] [expr {[$core yMax] - [[$member getMaster] getHeight]}]
puts "fence_bad: [$member getName] moved to the northwest corner of the core"

write_db $::env(FENCE_BAD_DIR)/6_dpl.odb
