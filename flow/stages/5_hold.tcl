# ============================================================================
# 5_hold.tcl  Hold repair after the clock tree, at the fast corner alone
# ============================================================================
# Run with FLOW_CORNERS=fast: a session of one corner times hold as sign-off
# does, with the common-path credit on the paths from a generated clock to
# its master (flow/bpm/setup.tcl). Setup at the slow corner is not seen
# here; hold buffers go on short paths, and the routing stage repairs setup
# with both corners loaded again.

source [file join [file dirname [info script]] .. lib stage.tcl]

if {$::env(FLOW_CORNERS) ne "fast"} {
  error "5_hold runs with FLOW_CORNERS=fast, not '$::env(FLOW_CORNERS)'"
}
set ::clock_tree_built 1
open_stage 5_cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_slack before

repair_timing -hold -hold_margin $hold_margin {*}$tree_hold_options
detailed_placement
check_placement
check_supplies
check_constraints $reports_dir/5_hold_constraints.rpt

save_stage 5_hold

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_figures hold
report_clock_slack hold
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports_dir/5_hold_hold.rpt
