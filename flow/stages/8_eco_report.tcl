# ============================================================================
# 8_eco_report.tcl  Timing ECO stage: reports with both corners
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]

set ::clock_tree_built 1
open_stage 8_eco
set_propagated_clock [all_clocks]

read_extracted_parasitics $results_dir/8_eco.spef
report_figures eco
report_vt_share eco
report_clock_tree eco {clk_core clk_half clk_quarter}
report_clock_slack eco
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} \
  > $reports_dir/8_eco_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} \
  > $reports_dir/8_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/8_eco_limits.rpt
report_tns
report_wns
