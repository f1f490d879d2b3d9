// ============================================================================
// bpm.sv  Beam and PRB mapper slice, top level
// ============================================================================

module bpm
  import bpm_pkg::*;
(
  // Clocks and resets
  input  logic                            clk_core,
  input  logic                            ul_clk,
  input  logic                            scan_clk,
  input  logic                            rst_n,
  input  logic                            ul_rst_n,

  // Scan
  input  logic                            scan_mode,
  input  logic                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]          scan_out,

  // U-plane (clk_half)
  input  logic                            up_valid,
  output logic                            up_ready,
  input  logic [BEAT_BITS-1:0]            up_data,
  input  logic                            up_sop,
  input  logic                            up_eop,
  input  logic [1:0]                      up_layer,
  input  logic [11:0]                     up_section,
  input  logic [SYMBOL_BITS-1:0]          up_symbol,

  // C-plane and configuration (clk_quarter)
  input  logic                            cp_valid,
  output logic                            cp_ready,
  input  logic [63:0]                     cp_data,
  input  logic                            cp_sop,
  input  logic                            cp_eop,
  output logic [15:0]                     cp_drop_count,
  output logic [3:0]                      cp_error,

  // Egress (clk_quarter)
  output logic                            eg_valid,
  input  logic                            eg_ready,
  output logic [ANTENNAS*SAMPLE_BITS-1:0] eg_data,
  input  logic                            eg_strobe,
  input  logic [SYMBOL_BITS-1:0]          eg_symbol,

  // Uplink pass-through (ul_clk)
  input  logic                            ul_in_valid,
  input  logic [287:0]                    ul_in_data,
  output logic                            ul_out_valid,
  output logic [287:0]                    ul_out_data,

  // Divided clock phases (clk_core)
  output logic                            up_phase,
  output logic                            cp_phase,
  output logic                            eg_phase
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_root;
  logic clk_core_gated;
  logic clk_half;
  logic clk_quarter;
  logic ul_root;
  logic half_phase;
  logic reset_release;
  logic core_reset;
  logic half_reset;
  logic quarter_reset;
  logic ul_reset;
  logic reset_pin;

  // The assertions hold off while the reset pin is low, so that they never
  // judge a start state that reset has not yet cleared
  assign reset_pin = !rst_n;

  bpm_clocks clocks (
    .clk_core       (clk_core),
    .ul_clk         (ul_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .reset_release  (reset_release),
    .clk_root       (clk_root),
    .clk_core_gated (clk_core_gated),
    .clk_half       (clk_half),
    .clk_quarter    (clk_quarter),
    .ul_root        (ul_root),
    .half_phase     (half_phase),
    .up_phase       (up_phase),
    .cp_phase       (cp_phase),
    .eg_phase       (eg_phase)
  );

  bpm_resets resets (
    .clk_root      (clk_root),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .ul_root       (ul_root),
    .rst_n         (rst_n),
    .ul_rst_n      (ul_rst_n),
    .reset_release (reset_release),
    .core_reset    (core_reset),
    .half_reset    (half_reset),
    .quarter_reset (quarter_reset),
    .ul_reset      (ul_reset)
  );

  // ==========================================================================
  // Uplink pass-through
  // ==========================================================================

  bpm_passthrough passthrough (
    .ul_root   (ul_root),
    .ul_reset  (ul_reset),
    .scan_en   (scan_en),
    .in_valid  (ul_in_valid),
    .in_data   (ul_in_data),
    .out_valid (ul_out_valid),
    .out_data  (ul_out_data)
  );

  // ==========================================================================
  // U-plane ingress and scatter (clk_half)
  // ==========================================================================

  logic                             uplane_open;
  logic                             beat_valid;
  logic                             beat_ready;
  logic [BEAT_BITS-1:0]             beat_data;
  logic                             beat_first;
  logic                             beat_last;
  logic [1:0]                       beat_layer;
  logic [11:0]                      beat_section;
  logic [SYMBOL_BITS-1:0]           beat_symbol;
  logic [9:0]                       beat_index;
  logic                             beat_earlier;
  logic                             swept_valid;
  logic [SYMBOL_BITS-1:0]           swept_symbol;
  logic                             framing_drop;
  logic                             framing_error;
  logic [SYMBOL_BITS-1:0]           lookup_symbol;
  logic [1:0]                       lookup_layer;
  logic [11:0]                      lookup_section;
  logic                             lookup_found;
  logic [8:0]                       lookup_start_prb;
  logic [8:0]                       lookup_num_prb;
  logic                             sweep_request;
  logic [8:0]                       sweep_word;
  logic [SYMBOL_BITS-1:0]           sweep_symbol;
  logic                             capture_load;
  logic [LAYERS-1:0]                port_enable;
  logic [LAYERS-1:0]                port_write;
  logic [LAYERS-1:0][8:0]           port_word;
  logic [LAYERS-1:0][WORD_BITS-1:0] port_data;
  logic [LAYERS-1:0][WORD_BITS-1:0] grid_read_data;
  logic [LAYERS-1:0]                clear_done;
  logic                             scatter_drop;
  logic                             framing_beyond;

  bpm_ingress ingress (
    .clk_half      (clk_half),
    .half_reset    (half_reset),
    .reset_pin     (reset_pin),
    .up_valid      (up_valid),
    .up_ready      (up_ready),
    .up_data       (up_data),
    .up_sop        (up_sop),
    .up_eop        (up_eop),
    .up_layer      (up_layer),
    .up_section    (up_section),
    .up_symbol     (up_symbol),
    .uplane_open   (uplane_open),
    .swept_valid   (swept_valid),
    .swept_symbol  (swept_symbol),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_layer    (beat_layer),
    .beat_section  (beat_section),
    .beat_symbol   (beat_symbol),
    .beat_index    (beat_index),
    .beat_earlier  (beat_earlier),
    .framing_drop  (framing_drop),
    .framing_error (framing_error)
  );

  bpm_scatter scatter (
    .clk_half         (clk_half),
    .half_reset       (half_reset),
    .reset_pin        (reset_pin),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_layer       (beat_layer),
    .beat_section     (beat_section),
    .beat_symbol      (beat_symbol),
    .beat_index       (beat_index),
    .beat_earlier     (beat_earlier),
    .uplane_open      (uplane_open),
    .swept_valid      (swept_valid),
    .swept_symbol     (swept_symbol),
    .lookup_symbol    (lookup_symbol),
    .lookup_layer     (lookup_layer),
    .lookup_section   (lookup_section),
    .lookup_found     (lookup_found),
    .lookup_start_prb (lookup_start_prb),
    .lookup_num_prb   (lookup_num_prb),
    .sweep_request    (sweep_request),
    .sweep_word       (sweep_word),
    .sweep_symbol     (sweep_symbol),
    .capture_load     (capture_load),
    .port_enable      (port_enable),
    .port_write       (port_write),
    .port_word        (port_word),
    .port_data        (port_data),
    .read_data        (grid_read_data),
    .clear_done       (clear_done),
    .drop             (scatter_drop),
    .framing_beyond   (framing_beyond)
  );

  // ==========================================================================
  // Layer grids (clk_half)
  // ==========================================================================

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    bpm_grid_bank grid_bank (
      .clk_half    (clk_half),
      .half_reset  (half_reset),
      .reset_pin   (reset_pin),
      .port_enable (port_enable[layer]),
      .port_write  (port_write[layer]),
      .port_word   (port_word[layer]),
      .port_data   (port_data[layer]),
      .read_data   (grid_read_data[layer]),
      .clear_done  (clear_done[layer])
    );
  end

  // ==========================================================================
  // Sweep, weights and combiner (clk_core)
  // ==========================================================================

  logic                            capture_toggle;
  logic                            word_load;
  logic [LAYERS*WORD_BITS-1:0]     word_data;
  logic                            strobe_toggle;
  logic [SYMBOL_BITS-1:0]          strobe_symbol;
  logic [3:0]                      output_shift;
  logic                            next_ready;
  logic                            want_valid;
  logic [SYMBOL_BITS-1:0]          want_symbol;
  logic [8:0]                      want_prb;
  logic                            target_valid;
  logic [SYMBOL_BITS-1:0]          target_symbol;
  logic                            issue_valid;
  logic [2:0]                      issue_subcarrier;
  logic [2:0]                      issue_antenna;
  logic [3:0]                      sweep_shift;
  logic                            prb_swap;
  logic                            credit_available;
  logic                            credit_take;
  logic                            sweep_active;
  logic [SYMBOL_BITS-1:0]          sweep_symbol_active;
  logic                            expected_valid;
  logic [SYMBOL_BITS-1:0]          expected_symbol;
  logic                            overrun;
  logic [VECTOR_BITS-1:0]          stage_vector;
  logic [1:0]                      stage_layer;
  logic [SYMBOL_BITS-1:0]          stage_symbol;
  logic [8:0]                      stage_prb;
  logic                            stage_toggle;
  logic [LAYERS*VECTOR_BITS-1:0]   weight_data;
  logic                            sample_valid;
  logic [2:0]                      sample_antenna;
  logic [SAMPLE_BITS-1:0]          sample_data;

  bpm_grid_capture grid_capture (
    .clk_half       (clk_half),
    .half_reset     (half_reset),
    .capture_load   (capture_load),
    .read_data      (grid_read_data),
    .capture_toggle (capture_toggle),
    .clk_core       (clk_core_gated),
    .word_load      (word_load),
    .word_data      (word_data)
  );

  bpm_sweep sweep (
    .clk_core            (clk_core_gated),
    .core_reset          (core_reset),
    .reset_pin           (reset_pin),
    .half_phase          (half_phase),
    .strobe_toggle       (strobe_toggle),
    .strobe_symbol       (strobe_symbol),
    .output_shift        (output_shift),
    .next_ready          (next_ready),
    .want_valid          (want_valid),
    .want_symbol         (want_symbol),
    .want_prb            (want_prb),
    .target_valid        (target_valid),
    .target_symbol       (target_symbol),
    .sweep_request       (sweep_request),
    .sweep_word          (sweep_word),
    .sweep_symbol        (sweep_symbol),
    .capture_toggle      (capture_toggle),
    .clear_done          (clear_done),
    .word_load           (word_load),
    .issue_valid         (issue_valid),
    .issue_subcarrier    (issue_subcarrier),
    .issue_antenna       (issue_antenna),
    .sweep_shift         (sweep_shift),
    .prb_swap            (prb_swap),
    .credit_available    (credit_available),
    .credit_take         (credit_take),
    .sweep_active        (sweep_active),
    .sweep_symbol_active (sweep_symbol_active),
    .expected_valid      (expected_valid),
    .expected_symbol     (expected_symbol),
    .overrun             (overrun)
  );

  bpm_weight_cache weight_cache (
    .clk_core      (clk_core_gated),
    .core_reset    (core_reset),
    .target_valid  (target_valid),
    .target_symbol (target_symbol),
    .prb_swap      (prb_swap),
    .next_ready    (next_ready),
    .want_valid    (want_valid),
    .want_symbol   (want_symbol),
    .want_prb      (want_prb),
    .stage_vector  (stage_vector),
    .stage_layer   (stage_layer),
    .stage_symbol  (stage_symbol),
    .stage_prb     (stage_prb),
    .stage_toggle  (stage_toggle),
    .weight_data   (weight_data)
  );

  bpm_combiner combiner (
    .clk_core         (clk_core_gated),
    .core_reset       (core_reset),
    .issue_valid      (issue_valid),
    .issue_subcarrier (issue_subcarrier),
    .issue_antenna    (issue_antenna),
    .sweep_shift      (sweep_shift),
    .word_data        (word_data),
    .weight_data      (weight_data),
    .sample_valid     (sample_valid),
    .sample_antenna   (sample_antenna),
    .sample_data      (sample_data)
  );

  // ==========================================================================
  // Egress (clk_core and clk_quarter)
  // ==========================================================================

  bpm_egress egress (
    .clk_core         (clk_core_gated),
    .core_reset       (core_reset),
    .clk_quarter      (clk_quarter),
    .quarter_reset    (quarter_reset),
    .reset_pin        (reset_pin),
    .sample_valid     (sample_valid),
    .sample_antenna   (sample_antenna),
    .sample_data      (sample_data),
    .credit_take      (credit_take),
    .credit_available (credit_available),
    .eg_valid         (eg_valid),
    .eg_ready         (eg_ready),
    .eg_data          (eg_data),
    .eg_strobe        (eg_strobe),
    .eg_symbol        (eg_symbol),
    .strobe_toggle    (strobe_toggle),
    .strobe_symbol    (strobe_symbol)
  );

  // ==========================================================================
  // C-plane, section table and weight store (clk_quarter)
  // ==========================================================================

  logic                   record_valid;
  logic                   record_ready;
  logic [SYMBOL_BITS-1:0] record_symbol;
  logic [1:0]             record_layer;
  logic [11:0]            record_section;
  logic [8:0]             record_start_prb;
  logic [8:0]             record_num_prb;
  logic [6:0]             record_beam;
  logic                   record_error;
  logic                   record_stored;
  logic [SYMBOL_BITS-1:0] head_symbol;
  logic                   discard_record;
  logic                   discard_head;
  logic                   weight_valid;
  logic                   weight_ready;
  logic [SYMBOL_BITS-1:0] weight_symbol;
  logic [6:0]             weight_beam;
  logic [VECTOR_BITS-1:0] weight_vector;
  logic                   weight_blocked;
  logic                   reg_write;
  logic [7:0]             reg_address;
  logic [31:0]            reg_data;
  logic                   range_error;
  logic                   packet_error;
  logic [SYMBOL_BITS-1:0] loader_symbol;
  logic [1:0]             loader_layer;
  logic [8:0]             loader_prb;
  logic                   loader_found;
  logic [6:0]             loader_beam;
  logic                   status_clear;

  bpm_parser parser (
    .clk_quarter      (clk_quarter),
    .quarter_reset    (quarter_reset),
    .cp_valid         (cp_valid),
    .cp_ready         (cp_ready),
    .cp_data          (cp_data),
    .cp_sop           (cp_sop),
    .cp_eop           (cp_eop),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_symbol    (record_symbol),
    .record_layer     (record_layer),
    .record_section   (record_section),
    .record_start_prb (record_start_prb),
    .record_num_prb   (record_num_prb),
    .record_beam      (record_beam),
    .head_symbol      (head_symbol),
    .discard_record   (discard_record),
    .discard_head     (discard_head),
    .weight_valid     (weight_valid),
    .weight_ready     (weight_ready),
    .weight_symbol    (weight_symbol),
    .weight_beam      (weight_beam),
    .weight_vector    (weight_vector),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_data         (reg_data),
    .range_error      (range_error),
    .packet_error     (packet_error)
  );

  bpm_section_table section_table (
    .clk_quarter         (clk_quarter),
    .quarter_reset       (quarter_reset),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_symbol       (record_symbol),
    .record_layer        (record_layer),
    .record_section      (record_section),
    .record_start_prb    (record_start_prb),
    .record_num_prb      (record_num_prb),
    .record_beam         (record_beam),
    .record_error        (record_error),
    .record_stored       (record_stored),
    .head_symbol         (head_symbol),
    .discard_record      (discard_record),
    .discard_head        (discard_head),
    .strobe_toggle       (strobe_toggle),
    .strobe_symbol       (strobe_symbol),
    .sweep_active        (sweep_active),
    .sweep_symbol_active (sweep_symbol_active),
    .expected_valid      (expected_valid),
    .expected_symbol     (expected_symbol),
    .lookup_symbol       (lookup_symbol),
    .lookup_layer        (lookup_layer),
    .lookup_section      (lookup_section),
    .lookup_found        (lookup_found),
    .lookup_start_prb    (lookup_start_prb),
    .lookup_num_prb      (lookup_num_prb),
    .loader_symbol       (loader_symbol),
    .loader_layer        (loader_layer),
    .loader_prb          (loader_prb),
    .loader_found        (loader_found),
    .loader_beam         (loader_beam),
    .weight_symbol       (weight_symbol),
    .weight_beam         (weight_beam),
    .weight_blocked      (weight_blocked)
  );

  bpm_weight_store weight_store (
    .clk_quarter    (clk_quarter),
    .quarter_reset  (quarter_reset),
    .weight_valid   (weight_valid),
    .weight_ready   (weight_ready),
    .weight_beam    (weight_beam),
    .weight_vector  (weight_vector),
    .weight_blocked (weight_blocked),
    .record_stored  (record_stored),
    .loader_symbol  (loader_symbol),
    .loader_layer   (loader_layer),
    .loader_prb     (loader_prb),
    .loader_found   (loader_found),
    .loader_beam    (loader_beam),
    .want_valid     (want_valid),
    .want_symbol    (want_symbol),
    .want_prb       (want_prb),
    .sweep_active   (sweep_active),
    .stage_vector   (stage_vector),
    .stage_layer    (stage_layer),
    .stage_symbol   (stage_symbol),
    .stage_prb      (stage_prb),
    .stage_toggle   (stage_toggle)
  );

  bpm_regs regs (
    .clk_quarter   (clk_quarter),
    .quarter_reset (quarter_reset),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_data      (reg_data),
    .output_shift  (output_shift),
    .status_clear  (status_clear)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  bpm_status status (
    .clk_half       (clk_half),
    .half_reset     (half_reset),
    .clk_quarter    (clk_quarter),
    .quarter_reset  (quarter_reset),
    .scatter_drop   (scatter_drop),
    .framing_drop   (framing_drop),
    .framing_error  (framing_error),
    .framing_beyond (framing_beyond),
    .range_error    (range_error),
    .record_error   (record_error),
    .packet_error   (packet_error),
    .status_clear   (status_clear),
    .overrun        (overrun),
    .cp_drop_count  (cp_drop_count),
    .cp_error       (cp_error)
  );

endmodule
