# ============================================================================
# 8_eco.tcl  Timing ECO stage on 6_final: design and setup repair
# ============================================================================
# The first of three sessions of the routed ECO. This one, with both
# corners loaded, trims the capture registers' clock offset where the routed
# clk_half skew needs it (flow/bpm/clock.tcl) and repairs slew, load and
# setup; 8_eco_hold.tcl then repairs
# hold with the fast corner alone and routes again, and 8_eco_report.tcl
# reports the result with both corners (flow/bpm/setup.tcl gives the reason).

source [file join [file dirname [info script]] .. lib stage.tcl]

set ::clock_tree_built 1
open_stage 6_final
set_propagated_clock [all_clocks]
source $block_dir/eco.tcl
source $block_dir/clock.tcl

read_eco_parasitics $results_dir/8_eco_before.spef
report_clock_slack before

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
set before [cell_state]
save_cell_state $before $results_dir/8_eco_cells.tcl
remove_fillers
global_route -start_incremental
set trimmed [trim_capture_delays]
repair_design
repair_timing -setup -setup_margin $setup_margin
legalize_changes $before
set rerouted [destroy_changed_wires $before]
global_route -end_incremental

# The hold session extracts this layout, which needs every net routed.
if {$trimmed + $rerouted > 0} {
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports_dir/8_eco_setup_drc.rpt -verbose 1
}

save_stage 8_eco_setup
