# ============================================================================
# bpm_flow.sdc  Constraints for synthesis, placement and routing
# ============================================================================
# Times in ps, capacitances in fF. The flow closes the one layout at the
# faster grade, 1228.8 MHz, whose periods bind every bar that scales; the
# 1105.92 MHz grade is signed off on the same layout. Both modes at once:
# scan_mode and scan_en are left free, so that repair also sees the shift
# paths and pads their hold.
# The flow sources this file again once the clock tree is built, and the port
# delays then follow the tree's mean arrival.

# ============================================================================
# Clocks
# ============================================================================

# clk_core, at the 1228.8 MHz grade (10 x 122.88 MHz)
create_clock -name clk_core -period 813.80 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# clk_half and clk_quarter
# Both are gated copies of clk_core from the divider's clock gates. Their high
# phase is one half core period, so they are defined by core edges.
set half_gate    [get_pins *.half_gate.gate/GCLK]
set quarter_gate [get_pins *.quarter_gate.gate/GCLK]

create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} $half_gate
set_clock_uncertainty -setup 54 [get_clocks clk_half]
set_clock_uncertainty -hold  10 [get_clocks clk_half]

create_generated_clock -name clk_quarter -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} $quarter_gate
set_clock_uncertainty -setup 108 [get_clocks clk_quarter]
set_clock_uncertainty -hold  10  [get_clocks clk_quarter]

# ul_clk
create_clock -name ul_clk -period 1808.45 [get_ports ul_clk]
set_clock_uncertainty -setup 54 [get_clocks ul_clk]
set_clock_uncertainty -hold  10 [get_clocks ul_clk]

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# scan_clk in the divided domains
# In shift the divider gates pass scan_clk, but the generated clocks on their
# outputs would stop it there and leave every shift path of those domains
# without hold repair. Each gate output carries a copy of scan_clk as well.
create_generated_clock -name scan_half -source [get_ports scan_clk] -master_clock scan_clk \
  -divide_by 1 -add $half_gate
set_clock_uncertainty -setup 150 [get_clocks scan_half]
set_clock_uncertainty -hold  10  [get_clocks scan_half]

create_generated_clock -name scan_quarter -source [get_ports scan_clk] -master_clock scan_clk \
  -divide_by 1 -add $quarter_gate
set_clock_uncertainty -setup 150 [get_clocks scan_quarter]
set_clock_uncertainty -hold  10  [get_clocks scan_quarter]

# The test clock muxes pass either scan_clk or the functional clocks, never
# both, so the two sets share no path
set_clock_groups -physically_exclusive -name test_mux \
  -group [get_clocks {scan_clk scan_half scan_quarter}] \
  -group [get_clocks {clk_core clk_half clk_quarter ul_clk}]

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
# Port delays count from the mean clock arrival at the registers of the
# port's own clock. Each port is also timed against scan_clk, as in shift.

source /opt/signoff/sdc.tcl

# clk_core: reset and divided-clock phases
set core_edge [at_mean_arrival clk_core]
set_input_delay  {*}$core_edge -max 452 [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0   [get_ports rst_n]
set_output_delay {*}$core_edge -max 452 [get_ports *_phase]
set_output_delay {*}$core_edge -min 0   [get_ports *_phase]

# West: U-plane on clk_half
set half_edge     [at_mean_arrival clk_half]
set uplane_inputs [get_ports -filter "direction == input" up_*]
set_input_delay  {*}$half_edge -max 810 $uplane_inputs
set_input_delay  {*}$half_edge -min 0   $uplane_inputs
set_output_delay {*}$half_edge -max 720 [get_ports up_ready]
set_output_delay {*}$half_edge -min 0   [get_ports up_ready]

# West: C-plane and configuration on clk_quarter
set quarter_edge   [at_mean_arrival clk_quarter]
set cplane_inputs  [get_ports -filter "direction == input" cp_*]
set cplane_outputs [get_ports {cp_ready cp_drop_count* cp_error*}]
set_input_delay  {*}$quarter_edge -max 1450 $cplane_inputs
set_input_delay  {*}$quarter_edge -min 0    $cplane_inputs
set_output_delay {*}$quarter_edge -max 1450 $cplane_outputs
set_output_delay {*}$quarter_edge -min 0    $cplane_outputs

# East: egress on clk_quarter
set egress_inputs  [get_ports -filter "direction == input" eg_*]
set egress_outputs [get_ports {eg_data* eg_valid}]
set_input_delay  {*}$quarter_edge -max 1630 $egress_inputs
set_input_delay  {*}$quarter_edge -min 0    $egress_inputs
set_output_delay {*}$quarter_edge -max 1810 $egress_outputs
set_output_delay {*}$quarter_edge -min 0    $egress_outputs

# North and south: uplink pass-through on ul_clk
set uplink_edge [at_mean_arrival ul_clk]
set_input_delay  {*}$uplink_edge -max 905 [get_ports ul_in_*]
set_input_delay  {*}$uplink_edge -min 0   [get_ports ul_in_*]
set_output_delay {*}$uplink_edge -max 905 [get_ports ul_out_*]
set_output_delay {*}$uplink_edge -min 0   [get_ports ul_out_*]

# ul_rst_n is asynchronous and enters a two-stage synchronizer on ul_clk. Its
# wire is bounded to one ul_clk period, and it has no functional hold check.
# The flow's timer starts no path at a port without a delay, so it gets a
# zero delay that the bound then replaces. In shift it is timed as every
# other input below.
set_input_delay 0 -clock ul_clk [get_ports ul_rst_n]
set_max_delay 1808.45 -ignore_clock_latency -from [get_ports ul_rst_n] -to [get_clocks ul_clk]
set_false_path -hold -from [get_ports ul_rst_n] -to [get_clocks ul_clk]

# West: scan, and every other port as in shift
set scan_edge    [at_mean_arrival scan_clk]
set mode_inputs  [get_ports {scan_mode scan_en}]
set shift_inputs [delete_from_list [all_inputs -no_clocks] $mode_inputs]
set_input_delay  {*}$scan_edge -max 2000 -add_delay $shift_inputs
set_input_delay  {*}$scan_edge -min 0    -add_delay $shift_inputs
set_output_delay {*}$scan_edge -max 2000 -add_delay [all_outputs]
set_output_delay {*}$scan_edge -min 0    -add_delay [all_outputs]

# scan_mode and scan_en reach the clock gates and so the registers that a
# reference pin would name, so they count from the scan_clk edge at its port
set_input_delay -max 2000 -clock scan_clk $mode_inputs
set_input_delay -min 0    -clock scan_clk $mode_inputs

# ============================================================================
# Exceptions
# ============================================================================

# Grid read data, clk_half to clk_core
# The core word register loads only on a core edge that is also a clk_half
# edge, two core periods after the half capture register changed. The sweep
# sets word_load in that phase alone and asserts it, so setup has two core
# periods and hold stays on the launching edge.
set capture_registers [get_cells *grid_capture.capture_data*]
set word_registers    [get_cells *grid_capture.word_data*]
set_multicycle_path 2 -setup -end -from $capture_registers -to $word_registers
set_multicycle_path 1 -hold  -end -from $capture_registers -to $word_registers
