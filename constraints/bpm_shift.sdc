# ============================================================================
# bpm_shift.sdc  Scan shift mode constraints for sign-off
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Clocks
# ============================================================================

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================

# Shift mode: every test clock mux and clock gate passes scan_clk, and every
# scan flip-flop takes its chain input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Environment
# ============================================================================

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports *]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have only a typical view, so their delays and setup checks
# carry twice the derate of the cells
set macros [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros
set_timing_derate -late  -cell_check 1.10 $macros

# ============================================================================
# Interfaces
# ============================================================================

source /opt/signoff/sdc.tcl

# Every port against scan_clk, but the two mode inputs held above
set scan_edge    [at_mean_arrival scan_clk]
set shift_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_mode scan_en}]]
set_input_delay  {*}$scan_edge -max 2000 $shift_inputs
set_input_delay  {*}$scan_edge -min 0    $shift_inputs
set_output_delay {*}$scan_edge -max 2000 [all_outputs]
set_output_delay {*}$scan_edge -min 0    [all_outputs]
