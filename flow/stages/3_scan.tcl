# ============================================================================
# 3_scan.tcl  Scan stage: scan flip-flops in place of plain ones
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/scan.tcl

open_stage 2_floorplan

swap_scan_flops $scan_enable_port
connect_gate_test_enables $scan_enable_port

check_supplies -floorplanning
report_figures scan

save_stage 3_scan
