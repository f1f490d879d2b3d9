# ============================================================================
# synth.tcl  gatesyn script: bpm RTL to ASAP7 gates
# ============================================================================
# gatesyn tools/synth.tcl RESULTS REPORTS SDC THREADS SOURCES..

lassign $argv results_dir reports_dir sdc_file threads
set sources [lrange $argv 4 end]
file mkdir $results_dir $reports_dir

# ============================================================================
# Libraries
# ============================================================================
# Slow corner (SS, 0.63 V, 100 C). The first file sets the units (ps, fF), so
# a standard-cell file comes first and the macros come last.

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc cell_libraries {flavour} {
  global lib_dir
  set files [list $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
  foreach family {SIMPLE AO OA INVBUF} {
    lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_2*.lib.gz]]
  }
  return $files
}

foreach file [concat [cell_libraries LVT] [cell_libraries SLVT]] {
  read_liberty $file
}

# RVT buffers only model the port drivers of the constraints
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

foreach macro {fakeram7_256x256 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Cells
# ============================================================================

# Every flip-flop must have a scan twin of the same polarity (DFFHQN to SDFH,
# DFFLQN to SDFL). Scan cells are swapped in by layout, flip-flops stay LVT,
# and fractional drives crowd the pins.
set_dont_use {
  *_ASAP7_75t_R
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DFFASRHQNx1_*
  DHLx*
  DLLx*
  SDF*
  DFF*_ASAP7_75t_SL
}

set_thread_count $threads

# ============================================================================
# Registers
# ============================================================================
# Registers keep their names and polarity, and constant or equal ones stay,
# so that sign-off and the equivalence check pair them with the RTL.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ul_rst_n}

# ============================================================================
# Design
# ============================================================================

read_rtl -top bpm {*}$sources

# Instantiated clock gates and the core gate's enable register stay as placed
set_dont_touch [get_cells *.gate]
set_dont_touch [get_cells *.core_enable*]

# Synthesis keeps a multiplexer on every register that an exception names,
# so the grid multicycle is left out here. Its path is timed in one core
# period instead, which the capture-to-word path meets.
set sdc_handle [open $sdc_file]
set sdc_lines [split [read $sdc_handle] \n]
close $sdc_handle
set synth_sdc [file join $results_dir 1_synth.sdc]
set sdc_copy [open $synth_sdc w]
puts $sdc_copy [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_multicycle_path\s}] \n]
close $sdc_copy
read_sdc -read_dir /opt/signoff $synth_sdc

# ============================================================================
# Clock gating
# ============================================================================
# Synthesis ties the SE pin of an inferred gate low, and the scan stage
# connects it to scan_en. Registers that capture a crossing among clk_core,
# clk_half and clk_quarter keep their load enables, so that their clock
# stays on the balanced tree of their domain. The list is the timer's
# cross-clock endpoints of the release 1.0 layout.

set crossing_registers {
  grid_capture.word_data*
  sweep.*
  weight_cache.next_vector* weight_cache.next_valid* weight_cache.deliver* weight_cache.stage_sync*
  egress.entry* egress.eg_data* egress.out_valid* egress.count* egress.write_pointer*
  egress.pop_toggle* egress.hold_seen* egress.pop_seen* egress.credit_count*
  scatter.request_* scatter.table_*
  section_table.*_sample*
  weight_store.*_sample*
  status.*_sample*
  resets.*
}
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16 -except $crossing_registers

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $results_dir/1_synth_stages

write_netlist $results_dir/1_synth.v
write_register_record $results_dir/1_synth.registers.tsv

# ============================================================================
# Reports
# ============================================================================

report_results                   > $reports_dir/synth_results.txt
report_cell_usage -flat          > $reports_dir/synth_cells.txt
report_estimate -path_count 4    > $reports_dir/synth_estimate.txt
report_checks -group_path_count 20 -format end > $reports_dir/synth_endpoints.txt
report_checks -group_path_count 5 > $reports_dir/synth_paths.txt
report_check_types               > $reports_dir/synth_electrical.txt
report_self_check                > $reports_dir/synth_self_check.txt
