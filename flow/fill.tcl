# ============================================================================
# fill.tcl : filler cells in the rows after routing
# ============================================================================

source flow/common.tcl
source flow/reports.tcl

read_stage $results_dir/10_route.odb

# The Vt mix counts logic cells, so it is taken before the fillers go in.
report_vt_mix $reports_dir/11_fill_vt.rpt

filler_placement $fill_masters
check_placement -verbose
global_connect
check_supply_pins

write_stage 11_fill
