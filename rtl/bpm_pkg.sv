// ============================================================================
// bpm_pkg.sv  Shared sizes of the beam and PRB mapper
// ============================================================================

package bpm_pkg;

  // ==========================================================================
  // Slice organisation
  // ==========================================================================
  localparam int LANES              = 4;
  localparam int LAYERS             = 4;
  localparam int ANTENNAS           = 8;
  localparam int SCAN_CHAINS        = 20;

  // ==========================================================================
  // Grid
  // ==========================================================================
  localparam int PRBS               = 273;
  localparam int ACTIVE_SUBCARRIERS = 3276;
  localparam int WORD_SUBCARRIERS   = 8;
  localparam int GRID_WORDS_USED    = 410;
  localparam int GRID_WORDS         = 512;
  localparam int BANK_WORDS         = 256;
  localparam int SAMPLE_BITS        = 32;
  localparam int WORD_BITS          = 256;
  localparam int BEAT_BITS          = 128;

  // ==========================================================================
  // Weights and sections
  // ==========================================================================
  localparam int BEAMS              = 128;
  localparam int WEIGHT_BITS        = 12;
  localparam int VECTOR_BITS        = 192;
  localparam int SLOTS              = 2;
  localparam int SECTIONS_PER_SLOT  = 32;
  localparam int SYMBOL_BITS        = 4;

  // ==========================================================================
  // Stream packet types (C-plane word 0, bits 63:60)
  // ==========================================================================
  localparam logic [3:0] PACKET_SECTION = 4'h1;
  localparam logic [3:0] PACKET_WEIGHTS = 4'h2;
  localparam logic [3:0] PACKET_CONFIG  = 4'h3;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  localparam logic [7:0] REG_OUTPUT_SHIFT = 8'h00;
  localparam logic [7:0] REG_STATUS_CLEAR = 8'h01;
  localparam logic [3:0] OUTPUT_SHIFT_RESET = 4'd2;
  localparam int         SHIFT_BASE         = 11;

endpackage
