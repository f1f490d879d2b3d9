# ============================================================================
# clocks_slow_leaf.sdc  Sign-off constraints with one slow clock leaf
# ============================================================================

source constraints/bpm_func.sdc

# The cell that drives the clock pin of the first grid word register is
# derated ten times on its late delay, so its registers arrive far behind
# the rest of clk_core.
set word_clock  [get_pins -of_objects [get_cells {grid_capture.word_data[0]*}] -filter "is_register_clock == 1"]
set leaf_driver [get_pins -of_objects [get_nets -of_objects $word_clock] -filter "direction == output"]
set_timing_derate -late -cell_delay 10.0 [get_cells -of_objects $leaf_driver]
