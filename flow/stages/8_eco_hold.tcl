# ============================================================================
# 8_eco_hold.tcl  Timing ECO stage: hold repair at the fast corner, route
# ============================================================================
# Run with FLOW_CORNERS=fast, after 8_eco.tcl. Every cell changed since
# 6_final, by either session, is legalized and its nets routed again.

source [file join [file dirname [info script]] .. lib stage.tcl]

if {$::env(FLOW_CORNERS) ne "fast"} {
  error "8_eco_hold runs with FLOW_CORNERS=fast, not '$::env(FLOW_CORNERS)'"
}
set ::clock_tree_built 1
open_stage 8_eco_setup
set_propagated_clock [all_clocks]
source $block_dir/eco.tcl

read_eco_parasitics $results_dir/8_eco_hold_before.spef
report_clock_slack before

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
set before [load_cell_state $results_dir/8_eco_cells.tcl]
global_route -start_incremental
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
