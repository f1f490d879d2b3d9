// ============================================================================
// bpm_regs.sv  Configuration registers written from the stream
// ============================================================================

module bpm_regs
  import bpm_pkg::*;
(
  input  logic        clk_quarter,
  input  logic        quarter_reset,

  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]  output_shift,
  output logic        status_clear
);

  // ==========================================================================
  // OUTPUT_SHIFT
  // ==========================================================================

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      output_shift <= OUTPUT_SHIFT_RESET;
    end
    else if (reg_write && reg_address == REG_OUTPUT_SHIFT) begin
      output_shift <= reg_data[3:0];
    end
  end

  // ==========================================================================
  // STATUS_CLEAR
  // ==========================================================================

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      status_clear <= 1'b0;
    end
    else begin
      status_clear <= reg_write && reg_address == REG_STATUS_CLEAR && reg_data[0];
    end
  end

endmodule
