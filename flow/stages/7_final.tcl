# ============================================================================
# 7_final.tcl  Final stage: fill, extraction, final views
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]

set ::clock_tree_built 1
open_stage 6_route
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement
check_supplies

save_stage 6_final

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
read_extracted_parasitics $results_dir/6_final.spef
report_figures final
report_vt_share final
report_clock_tree final {clk_core clk_half clk_quarter}
report_clock_slack final
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} \
  > $reports_dir/6_final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} \
  > $reports_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_limits.rpt
report_tns
report_wns
