// ============================================================================
// bpm_resets.sv  Reset registers of every clock domain
// ============================================================================

module bpm_resets (
  input  logic clk_root,
  input  logic clk_half,
  input  logic clk_quarter,
  input  logic ul_root,

  input  logic rst_n,
  input  logic ul_rst_n,

  output logic reset_release,
  output logic core_reset,
  output logic half_reset,
  output logic quarter_reset,
  output logic ul_reset
);

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // rst_n is a timed clk_core input, so two plain registers suffice and every
  // domain leaves reset on a known core edge

  logic reset_meta;
  logic reset_sync;

  always_ff @(posedge clk_root) begin
    reset_meta <= !rst_n;
    reset_sync <= reset_meta;
  end

  assign core_reset = reset_sync;

  // Reset ends on the next core edge
  assign reset_release = reset_sync && !reset_meta;

  // ==========================================================================
  // Divided domains
  // ==========================================================================

  always_ff @(posedge clk_half) begin
    half_reset <= reset_sync;
  end

  always_ff @(posedge clk_quarter) begin
    quarter_reset <= reset_sync;
  end

  // ==========================================================================
  // Pass-through reset
  // ==========================================================================

  logic ul_reset_async;

  assign ul_reset_async = !ul_rst_n;

  bpm_sync ul_reset_sync (
    .clock    (ul_root),
    .data_in  (ul_reset_async),
    .data_out (ul_reset)
  );

endmodule
