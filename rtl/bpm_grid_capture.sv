// ============================================================================
// bpm_grid_capture.sv  Half capture and core word registers
// ============================================================================

module bpm_grid_capture
  import bpm_pkg::*;
(
  // clk_half side
  input  logic                        clk_half,
  input  logic                        half_reset,
  input  logic                        capture_load,
  input  logic [LAYERS*WORD_BITS-1:0] read_data,
  output logic                        capture_toggle,

  // clk_core side
  input  logic                        clk_core,
  input  logic                        word_load,
  output logic [LAYERS*WORD_BITS-1:0] word_data
);

  // ==========================================================================
  // Half capture register
  // ==========================================================================

  logic [LAYERS*WORD_BITS-1:0] capture_data;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      capture_toggle <= 1'b0;
    end else if (capture_load) begin
      capture_toggle <= !capture_toggle;
    end
  end

  always_ff @(posedge clk_half) begin
    if (capture_load) begin
      capture_data <= read_data;
    end
  end

  // ==========================================================================
  // Core word register
  // ==========================================================================
  // Timed with a multicycle setup of 2 and hold of 1 from the capture register.
  // The sweep sets word_load only for a clk_half edge at least two core periods
  // after the capture changed, and asserts that phase.

  always_ff @(posedge clk_core) begin
    if (word_load) begin
      word_data <= capture_data;
    end
  end

endmodule
