# ============================================================================
# 2_floorplan.tcl  Floorplan stage: outline, macros, pins, grid
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]

open_stage ""
check_constraints $reports_dir/2_floorplan_constraints.rpt

source $block_dir/floorplan.tcl

check_macros
check_supplies -floorplanning
report_figures floorplan

save_stage 2_floorplan
