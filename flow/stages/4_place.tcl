# ============================================================================
# 4_place.tcl  Placement stage: placement, scan chains, repair
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/scan.tcl

open_stage 3_scan

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The modules join the placed cells before the chains are stitched, so that
# their flip-flops take part in scan.
source $block_dir/spares.tcl

# ----------------------------------------------------------------------------
# Scan chains and scan enable
# ----------------------------------------------------------------------------
stitch_scan_chains $scan_chains $scan_chain_longest $scan_mode_port $scan_enable_port $test_clocks
scan_enable_tree $scan_enable_port $scan_enable_cell $scan_enable_leaf $scan_enable_branch
check_constraints $reports_dir/4_place_constraints.rpt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer of its own, which sign-off asks for
# and which keeps the outside load off the logic. This comes after stitching,
# so that the scan ports are buffered too.
buffer_ports -inputs -outputs

# A block folder may hold its port buffers to places of its own (ports.tcl).
if {[file exists $block_dir/ports.tcl]} {
  source $block_dir/ports.tcl
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

# Spare cells stay where they were legalized, whatever later stages repair.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement
check_macros
check_supplies

save_stage 4_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_figures placed
report_clock_slack placed
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports_dir/4_place_paths.rpt
report_tns
report_wns

# A global route is made for its congestion figures only and is not kept.
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/4_place_congestion.rpt
