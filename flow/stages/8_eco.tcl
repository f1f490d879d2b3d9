# ============================================================================
# 8_eco.tcl  Timing ECO stage: repair and route again on 6_final
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]

set ::clock_tree_built 1
open_stage 6_final
set_propagated_clock [all_clocks]
source $block_dir/eco.tcl

read_eco_parasitics $results_dir/8_eco_before.spef
report_clock_slack before

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
set before [cell_state]
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin {*}$routed_hold_options
legalize_changes $before
destroy_changed_wires $before
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and fill again
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports_dir/8_eco_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/8_eco_antenna.rpt
filler_placement $fill_cells
check_placement
check_supplies

save_stage 8_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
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
