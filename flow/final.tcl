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
write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog $results_dir/final.v

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------
# The extraction runs in a session of its own from the DEF, as the hand-off's
# does, and each corner reads its SPEF.
set ::env(EXTRACT_DEF)  $results_dir/final.def
set ::env(EXTRACT_SPEF) $results_dir/final.spef
exec {*}$::env(EXTRACT_RUN) flow/extract.tcl >@ stdout 2>@ stderr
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
set slew_over [report_clock_slew $reports_dir/final_clock_slew.rpt $cts_slew_limit]
report_design_area    > $reports_dir/final_area.rpt
file delete -force $reports_dir/final_skew.rpt $reports_dir/final_limits.rpt
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 >> $reports_dir/final_skew.rpt
    report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators \
        >> $reports_dir/final_limits.rpt
}

# A clock pin over the slew limit on the extracted wires stops the flow here,
# ahead of the sign-off.
if {$slew_over > 0} {
    error "final: $slew_over clock pins over $cts_slew_limit ps, listed in $reports_dir/final_clock_slew.rpt"
}
