# ============================================================================
# 6_route.tcl  Routing stage: global route, repair, detailed route
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]

# Port delays count from the tree's mean arrival from here on.
set ::clock_tree_built 1
open_stage 5_hold
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_report_file $reports_dir/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack groute

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Hold is left to the ECO stage, which times the routed wires. On global
# route estimates, hold repair put two more delay cells on each of about
# 1,000 grid-capture paths, which the routed timing then showed with 38 ps
# of hold slack.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_route_congestion_repaired.rpt
check_placement
check_constraints $reports_dir/6_route_constraints.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports_dir/6_route_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/6_route_antenna.rpt

save_stage 6_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
read_extracted_parasitics $results_dir/6_route.spef
report_figures route
report_vt_share route
report_clock_tree route {clk_core clk_half clk_quarter}
report_clock_slack route
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports_dir/6_route_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports_dir/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_route_limits.rpt
report_tns
report_wns
