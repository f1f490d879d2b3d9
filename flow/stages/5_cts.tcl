# ============================================================================
# 5_cts.tcl  Clock tree stage: trees, macro clocks, setup repair
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]

open_stage 4_place
source $block_dir/clock.tcl
source $flow_dir/lib/scan.tcl

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
swap_root_cells_to_slvt
place_gates_at_loads
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_buffer $clock_leaf_buffer
pull_trees_into_groups
order_chains_by_leaf $scan_chains
place_trunk_buffer $clock_trunk_port
estimate_parasitics -placement
report_offset_classes before
lead_macro_clocks
lead_macro_clocks
balance_gate_branches
delay_capture_gates
lead_word_leaves
report_offset_classes after
report_macro_clocks tree
report_clock_tree tree {clk_core clk_half clk_quarter}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The constraints are read again with the tree built, so that port delays
# count from the mean arrival at the registers of each port's clock.
set ::clock_tree_built 1
read_strict_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold is repaired in the next stage, with the fast corner alone.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
check_macros
check_supplies
check_constraints $reports_dir/5_cts_constraints.rpt

save_stage 5_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_figures cts
report_vt_share cts
report_clock_tree cts {clk_core clk_half clk_quarter}
report_macro_clocks cts
report_clock_slack cts
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports_dir/5_cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports_dir/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_cts_limits.rpt
report_tns
report_wns
