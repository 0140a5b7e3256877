# ============================================================================
# final.tcl : final database, netlist, parasitics and sign-off reports
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
source flow/reports.tcl
source flow/clocks.tcl

read_corner_stage $results_dir/11_fill.odb

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so the database
# and the DEF are written first.
write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog $results_dir/final.v

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, read into each corner on its own.
extract_parasitics -ext_model_file $platform_dir/$final_rc_rules
write_spef $results_dir/final.spef
read_spef -corner slow $results_dir/final.spef
read_spef -corner fast $results_dir/final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_unconstrained_after_tree
report_corner_slack   $reports_dir/final_corners.rpt
report_clock_slack    $reports_dir/final_clocks.rpt
report_worst_paths    $reports_dir/final_paths.rpt $timing_path_count
report_clock_arrivals $reports_dir/final_arrivals.rpt
report_clock_slew     $reports_dir/final_clock_slew.rpt $cts_slew_limit
report_design_area    > $reports_dir/final_area.rpt
file delete -force $reports_dir/final_skew.rpt $reports_dir/final_limits.rpt
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 >> $reports_dir/final_skew.rpt
    report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators \
        >> $reports_dir/final_limits.rpt
}
